# Helena-CHN constraints for placement and repair

source constraints/helena_chn.func.sdc

# The flow leaves scan_en and test_mode free, so that the scan enable net is
# buffered and shift paths get hold repair. Sign-off holds them by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Scan controls are static in each mode. The bound only keeps their buffer
# trees, which reach every flop, within one core period.
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -max 0.0 [get_ports {scan_en test_mode}]

