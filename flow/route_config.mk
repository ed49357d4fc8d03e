include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# the tree is built by the PRE_CTS hook and the stage's own call only keeps
# it, so CTS_ARGS must hold no build options.
export PRE_CTS_TCL = $(UOC2_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(UOC2_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# global route
# ASAP7's technology LEF has no antenna rules, so there is nothing to repair
export PRE_GLOBAL_ROUTE_TCL = $(UOC2_FLOW_DIR)/route_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(UOC2_FLOW_DIR)/route_grt.tcl
export SKIP_ANTENNA_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# detailed route
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(UOC2_FLOW_DIR)/route_drt.tcl

# final
export PRE_FINAL_REPORT_TCL = $(UOC2_FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(UOC2_FLOW_DIR)/final_report.tcl
