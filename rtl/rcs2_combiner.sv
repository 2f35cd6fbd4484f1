module rcs2_combiner #(
  parameter int NUM_CARRIERS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [NUM_CARRIERS-1:0]    ing_valid,
  input  logic [NUM_CARRIERS-1:0]    ing_sob,
  input  logic [NUM_CARRIERS-1:0]    ing_eob,
  input  logic [6*NUM_CARRIERS-1:0]  ing_slot,
  input  logic [8*NUM_CARRIERS-1:0]  ing_scale,
  input  logic [24*NUM_CARRIERS-1:0] ing_llr,
  output logic [1:0]                 dec_valid,
  input  logic [1:0]                 dec_ready,
  output logic [1:0]                 dec_sob,
  output logic [1:0]                 dec_eob,
  output logic [59:0]                dec_llr,
  output logic [63:0]                dec_desc,
  input  logic                       apb_pclk,
  input  logic                       apb_presetn,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  // byte address, bits 1:0 unread
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,
  output logic                       apb_irq,
  input  logic                       scan_en,
  input  logic                       test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]                 scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]                 scan_out
);

  localparam int BANKS = 8;
  localparam int PORTS = 2;
  localparam int DESC_WIDTH = 22;

  // the SRAM pin registers take the core reset synchronously
  // verilator lint_off SYNCASYNCNET
  logic                         core_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic                         apb_rst_n;

  logic [NUM_CARRIERS-1:0]      lookup_req;
  logic [6*NUM_CARRIERS-1:0]    lookup_slot;
  logic [NUM_CARRIERS-1:0]      lookup_ack;
  logic [NUM_CARRIERS-1:0]      lookup_valid;
  logic [31:0]                  lookup_entry;

  logic [NUM_CARRIERS-1:0]      figures_valid;
  logic [11:0]                  figures_half;
  logic [9:0]                   figures_words;

  logic [NUM_CARRIERS-1:0]      claim_req;
  logic [4*NUM_CARRIERS-1:0]    claim_buffer;
  logic [19*NUM_CARRIERS-1:0]   claim_fields;
  logic [NUM_CARRIERS-1:0]      claim_accept;
  logic [NUM_CARRIERS-1:0]      claim_ok;
  logic [NUM_CARRIERS-1:0]      claim_fail;

  logic [NUM_CARRIERS-1:0]      end_req;
  logic [4*NUM_CARRIERS-1:0]    end_buffer;
  logic [DESC_WIDTH*NUM_CARRIERS-1:0] end_fields;
  logic [NUM_CARRIERS-1:0]      end_accept;
  logic [NUM_CARRIERS-1:0]      abort_req;
  logic [4*NUM_CARRIERS-1:0]    abort_buffer;
  logic [NUM_CARRIERS-1:0]      abort_accept;
  logic                         complete_valid;
  logic [3:0]                   complete_buffer;

  logic [NUM_CARRIERS-1:0]      wr_req;
  logic [3*NUM_CARRIERS-1:0]    wr_bank;
  logic [9*NUM_CARRIERS-1:0]    wr_row;
  logic [32*NUM_CARRIERS-1:0]   wr_data;
  logic [NUM_CARRIERS-1:0]      wr_write;
  logic [NUM_CARRIERS-1:0]      wr_last;
  logic [NUM_CARRIERS-1:0]      wr_grant;

  logic [NUM_CARRIERS-1:0]      event_overrun;
  logic [NUM_CARRIERS-1:0]      event_disabled;
  logic [NUM_CARRIERS-1:0]      event_abort;
  logic [NUM_CARRIERS-1:0]      event_stray;
  logic [NUM_CARRIERS-1:0]      event_truncated;
  logic [NUM_CARRIERS-1:0]      event_short;
  logic [NUM_CARRIERS-1:0]      event_long;

  logic [BANKS-1:0]             bank_wr_en;
  logic [9*BANKS-1:0]           bank_wr_row;
  logic [32*BANKS-1:0]          bank_wr_data;
  logic [BANKS-1:0]             bank_rd_en;
  logic [9*BANKS-1:0]           bank_rd_row;
  logic [32*BANKS-1:0]          bank_rd_data;

  logic                         pick_valid;
  logic [3:0]                   pick_buffer;
  logic                         pick_port;
  logic [63:0]                  launch_desc;
  logic [255:0]                 age_older;
  logic [31:0]                  buffer_state;

  logic [PORTS-1:0]             port_free;
  logic [PORTS-1:0]             port_empty;
  logic [PORTS-1:0]             port_ready_seen;
  logic [4*PORTS-1:0]           port_held;
  logic [PORTS-1:0]             rd_req;
  logic [3*PORTS-1:0]           rd_bank;
  logic [9*PORTS-1:0]           rd_row;
  logic [PORTS-1:0]             rd_grant;
  logic [PORTS-1:0]             rd_word_valid;
  logic [32*PORTS-1:0]          rd_word;
  logic [PORTS-1:0]             release_valid;
  logic [4*PORTS-1:0]           release_buffer;

  logic                         plan_access_req;
  logic                         plan_access_write;
  logic [8:0]                   plan_access_index;
  logic [31:0]                  plan_access_wdata;
  logic                         plan_access_done;
  logic [31:0]                  plan_access_rdata;

  logic                         access_req;
  logic                         access_write;
  logic [9:0]                   access_addr;
  logic [31:0]                  access_wdata;
  logic                         access_done;
  logic [31:0]                  access_rdata;
  logic                         irq;

  // Scan chains are stitched after placement, so the RTL drives scan_out
  // low and leaves scan_in unread.
  assign scan_out = '0;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // carrier ingress
  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : u_lane
    ingress_lane #(
      .CARRIER      (c),
      .NUM_CARRIERS (NUM_CARRIERS)
    ) u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .ing_valid       (ing_valid[c]),
      .ing_sob         (ing_sob[c]),
      .ing_eob         (ing_eob[c]),
      .ing_slot        (ing_slot[6*c +: 6]),
      .ing_scale       (ing_scale[8*c +: 8]),
      .ing_llr         (ing_llr[24*c +: 24]),
      .lookup_req      (lookup_req[c]),
      .lookup_slot     (lookup_slot[6*c +: 6]),
      .lookup_ack      (lookup_ack[c]),
      .lookup_valid    (lookup_valid[c]),
      .lookup_entry    (lookup_entry),
      .figures_valid   (figures_valid[c]),
      .figures_half    (figures_half),
      .figures_words   (figures_words),
      .claim_req       (claim_req[c]),
      .claim_buffer    (claim_buffer[4*c +: 4]),
      .claim_fields    (claim_fields[19*c +: 19]),
      .claim_accept    (claim_accept[c]),
      .claim_ok        (claim_ok[c]),
      .claim_fail      (claim_fail[c]),
      .end_req         (end_req[c]),
      .end_buffer      (end_buffer[4*c +: 4]),
      .end_fields      (end_fields[DESC_WIDTH*c +: DESC_WIDTH]),
      .end_accept      (end_accept[c]),
      .abort_req       (abort_req[c]),
      .abort_buffer    (abort_buffer[4*c +: 4]),
      .abort_accept    (abort_accept[c]),
      .wr_req          (wr_req[c]),
      .wr_bank         (wr_bank[3*c +: 3]),
      .wr_row          (wr_row[9*c +: 9]),
      .wr_data         (wr_data[32*c +: 32]),
      .wr_write        (wr_write[c]),
      .wr_last         (wr_last[c]),
      .wr_grant        (wr_grant[c]),
      .event_overrun   (event_overrun[c]),
      .event_disabled  (event_disabled[c]),
      .event_abort     (event_abort[c]),
      .event_stray     (event_stray[c]),
      .event_truncated (event_truncated[c]),
      .event_short     (event_short[c]),
      .event_long      (event_long[c])
    );
  end

  // time-slot plan
  plan_table #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_plan (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lookup_req      (lookup_req),
    .lookup_slot     (lookup_slot),
    .lookup_ack      (lookup_ack),
    .lookup_valid    (lookup_valid),
    .lookup_entry    (lookup_entry),
    .figures_valid   (figures_valid),
    .figures_half    (figures_half),
    .figures_words   (figures_words),
    .plan_access_req (plan_access_req),
    .plan_access_write(plan_access_write),
    .plan_access_index(plan_access_index),
    .plan_access_wdata(plan_access_wdata),
    .plan_access_done(plan_access_done),
    .plan_access_rdata(plan_access_rdata)
  );

  // write side
  write_xbar #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_write_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_req       (wr_req),
    .wr_bank      (wr_bank),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .wr_write     (wr_write),
    .wr_last      (wr_last),
    .wr_grant     (wr_grant),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_row  (bank_wr_row),
    .bank_wr_data (bank_wr_data)
  );

  // soft buffers
  for (genvar k = 0; k < BANKS; k++) begin : u_bank
    soft_bank u_bank (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .bank_wr_en   (bank_wr_en[k]),
      .bank_wr_row  (bank_wr_row[9*k +: 9]),
      .bank_wr_data (bank_wr_data[32*k +: 32]),
      .bank_rd_en   (bank_rd_en[k]),
      .bank_rd_row  (bank_rd_row[9*k +: 9]),
      .bank_rd_data (bank_rd_data[32*k +: 32])
    );
  end

  // burst descriptors and launch
  burst_table #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_burst_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .claim_req       (claim_req),
    .claim_buffer    (claim_buffer),
    .claim_fields    (claim_fields),
    .claim_accept    (claim_accept),
    .claim_ok        (claim_ok),
    .claim_fail      (claim_fail),
    .end_req         (end_req),
    .end_buffer      (end_buffer),
    .end_fields      (end_fields),
    .end_accept      (end_accept),
    .abort_req       (abort_req),
    .abort_buffer    (abort_buffer),
    .abort_accept    (abort_accept),
    .complete_valid  (complete_valid),
    .complete_buffer (complete_buffer),
    .pick_valid      (pick_valid),
    .pick_buffer     (pick_buffer),
    .launch_desc     (launch_desc),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .buffer_state    (buffer_state),
    .age_older       (age_older)
  );

  launch_sched u_launch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .buffer_state    (buffer_state),
    .age_older       (age_older),
    .complete_valid  (complete_valid),
    .complete_buffer (complete_buffer),
    .port_free       (port_free),
    .port_empty      (port_empty),
    .port_ready_seen (port_ready_seen),
    .port_held       (port_held),
    .pick_valid      (pick_valid),
    .pick_buffer     (pick_buffer),
    .pick_port       (pick_port)
  );

  // read side
  read_xbar u_read_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rd_req        (rd_req),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_grant      (rd_grant),
    .port_held     (port_held),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_row   (bank_rd_row),
    .bank_rd_data  (bank_rd_data),
    .rd_word_valid (rd_word_valid),
    .rd_word       (rd_word)
  );

  for (genvar p = 0; p < PORTS; p++) begin : u_port
    decoder_port #(
      .PORT (p)
    ) u_port (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .pick_valid      (pick_valid),
      .pick_buffer     (pick_buffer),
      .pick_port       (pick_port),
      .launch_desc     (launch_desc),
      .port_free       (port_free[p]),
      .port_empty      (port_empty[p]),
      .port_ready_seen (port_ready_seen[p]),
      .port_held       (port_held[4*p +: 4]),
      .rd_req          (rd_req[p]),
      .rd_bank         (rd_bank[3*p +: 3]),
      .rd_row          (rd_row[9*p +: 9]),
      .rd_grant        (rd_grant[p]),
      .rd_word_valid   (rd_word_valid[p]),
      .rd_word         (rd_word[32*p +: 32]),
      .release_valid   (release_valid[p]),
      .release_buffer  (release_buffer[4*p +: 4]),
      .dec_valid       (dec_valid[p]),
      .dec_ready       (dec_ready[p]),
      .dec_sob         (dec_sob[p]),
      .dec_eob         (dec_eob[p]),
      .dec_llr         (dec_llr[30*p +: 30]),
      .dec_desc        (dec_desc[32*p +: 32])
    );
  end

  // control and status
  apb_regs #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_apb_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .plan_access_req   (plan_access_req),
    .plan_access_write (plan_access_write),
    .plan_access_index (plan_access_index),
    .plan_access_wdata (plan_access_wdata),
    .plan_access_done  (plan_access_done),
    .plan_access_rdata (plan_access_rdata),
    .buffer_state      (buffer_state),
    .event_overrun     (event_overrun),
    .event_disabled    (event_disabled),
    .event_abort       (event_abort),
    .event_stray       (event_stray),
    .event_truncated   (event_truncated),
    .event_short       (event_short),
    .event_long        (event_long),
    .pick_valid        (pick_valid),
    .irq               (irq)
  );

  apb_cdc u_apb_cdc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .apb_pclk     (apb_pclk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr[11:2]),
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

endmodule
