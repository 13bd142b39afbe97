#!/usr/bin/env bash
# Lane-skew report at every corner
exec "$(dirname "$0")/clock_report.sh" --lanes "$@"
