// Units that the records harness leaves out. Each is a blackbox here;
// abstract.py then turns a clock gate into the load enable of the
// flip-flops that it clocks, and removes every other unit, driving each of
// its outputs from a free input ($anyseq), so that the rest of the block
// sees any value in any cycle.

(* blackbox *)
module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
endmodule

// plan and bank SRAM: free read data
(* blackbox *)
module sram_1rw1r_512x32 (
  input         clk,
  input         port0_enable,
  input         port0_write,
  input  [8:0]  port0_addr,
  input  [31:0] port0_wdata,
  output [31:0] port0_rdata,
  input         port1_enable,
  input  [8:0]  port1_addr,
  output [31:0] port1_rdata
);
endmodule

// decoder side: free picks and releases
(* blackbox *)
module soft_bank (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         bank_wr_en,
  input  [8:0]  bank_wr_row,
  input  [31:0] bank_wr_data,
  input         bank_rd_en,
  input  [8:0]  bank_rd_row,
  output [31:0] bank_rd_data
);
endmodule

(* blackbox *)
module launch_sched (
  input          clk,
  input          rst_n,
  output         pick_valid,
  output [3:0]   pick_buffer,
  output         pick_port,
  input  [1:0]   port_free,
  input  [1:0]   port_empty,
  input  [1:0]   port_ready_seen,
  input  [7:0]   port_held,
  input  [31:0]  buffer_state,
  input  [255:0] age_older,
  input          complete_valid,
  input  [3:0]   complete_buffer
);
endmodule

(* blackbox *)
module read_xbar (
  input          clk,
  input          rst_n,
  output [7:0]   bank_rd_en,
  output [71:0]  bank_rd_row,
  input  [255:0] bank_rd_data,
  input  [7:0]   port_held,
  input  [1:0]   rd_req,
  input  [5:0]   rd_bank,
  input  [17:0]  rd_row,
  output [1:0]   rd_grant,
  output [1:0]   rd_word_valid,
  output [63:0]  rd_word
);
endmodule

(* blackbox *)
module decoder_port #(
  parameter int PORT = 0
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         pick_valid,
  input  [3:0]  pick_buffer,
  input         pick_port,
  input  [63:0] launch_desc,
  output        port_free,
  output        port_empty,
  output        port_ready_seen,
  output [3:0]  port_held,
  output        rd_req,
  output [2:0]  rd_bank,
  output [8:0]  rd_row,
  input         rd_grant,
  input         rd_word_valid,
  input  [31:0] rd_word,
  output        release_valid,
  output [3:0]  release_buffer,
  output        dec_valid,
  input         dec_ready,
  output        dec_sob,
  output        dec_eob,
  output [29:0] dec_llr,
  output [31:0] dec_desc
);
endmodule

// APB clock domain crossing: free core-side requests (their spacing is
// assumed in records_check.sv)
(* blackbox *)
module apb_cdc (
  input         clk,
  input         rst_n,
  input         apb_pclk,
  input         apb_rst_n,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:2] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        apb_irq,
  output        access_req,
  output        access_write,
  output [9:0]  access_addr,
  output [31:0] access_wdata,
  input         access_done,
  input  [31:0] access_rdata,
  input         irq
);
endmodule
