source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(ECO_OUT)/3_eco_hold.odb
read_timing

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies 1
estimate_parasitics -placement
report_corners

# FINAL VIEWS
write_db $::env(ECO_OUT)/8_final.odb
write_def $::env(ECO_OUT)/8_final.def
write_verilog $::env(ECO_OUT)/8_final.v
write_verilog -include_pwr_gnd $::env(ECO_OUT)/8_final_power.v
