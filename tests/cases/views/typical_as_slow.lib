library (tunja_sc_typical) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(load) {
    variable_1 : total_output_net_capacitance;
    index_1("1,8,32");
  }
  type ("dram_rd_rsp_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tunja_sc") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.8;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-60");
        }
        fall_constraint(scalar) {
          values("-58");
        }
      }
    }
    bus("dram_rd_rsp_data") {
      bus_type : dram_rd_rsp_data;
      direction : input;
      pin("dram_rd_rsp_data[1]") {
        direction : input;
        capacitance : 1.1;
      }
      pin("dram_rd_rsp_data[0]") {
        direction : input;
        capacitance : 1.1;
      }
    }
    pin("dram_wr_req_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(load) {
          values("400,410,450");
        }
        cell_fall(load) {
          values("395,405,440");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load) {
          values("480,490,530");
        }
        cell_fall(load) {
          values("475,485,520");
        }
      }
    }
  }
}
