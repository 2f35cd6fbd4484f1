// The core side of the APB crossing never raises access_req in two
// consecutive core cycles, whatever the APB side, the core reset and
// access_done do. records_check.sv assumes this spacing (ACCESS_GAP = 2).
module access_spacing_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        irq
);

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        access_req;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;

  apb_cdc u_cdc (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_pclk     (apb_pclk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .irq          (irq)
  );

  // access_req as it was before the last core clock edge
  logic requested = 1'b0;

  always_ff @(posedge clk) begin
    requested <= access_req;
  end

  always_comb begin
    if (requested) begin
      spaced: assert (!access_req);
    end
  end

endmodule
