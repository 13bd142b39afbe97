# Latency and four-state checks

.PHONY: latency xcheck

latency:
	scripts/latency_report.sh

xcheck:
	scripts/xcheck.sh
