# Porphyry-CRE settings from the clock tree on

# These stages read config.mk through this file, so that a change here
# reruns only the stages after placement.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
export PRE_CTS_TCL   = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST  = BUFx12_ASAP7_75t_L
export CTS_SNAPSHOTS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl

# Global route repair
# Slews on the extracted routed design read up to 9% above those on global
# route wires (signoff-r2), so repair_design aims 15% below the limit.
export SLEW_MARGIN = 15
