create_clock -name clk -period 1000 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports dram_rd_rsp_data*]
set_output_delay -clock clk -max 400 [get_ports dram_wr_req_valid]
