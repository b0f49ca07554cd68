source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_stage 7_hold

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies 1

# FINAL VIEWS
write_stage 8_final
write_verilog $::env(FLOW_OUT)/8_final.v
write_verilog -include_pwr_gnd $::env(FLOW_OUT)/8_final_power.v
