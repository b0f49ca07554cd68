module tunja_sc (clk,
    rst_n,
    dram_rd_rsp_data,
    dram_wr_req_valid);
 input clk;
 input rst_n;
 input [1:0] dram_rd_rsp_data;
 output dram_wr_req_valid;
endmodule
