module ingress_lane #(
  parameter int CARRIER = 0,
  // verilator lint_off UNUSEDPARAM
  parameter int NUM_CARRIERS = 8,
  // verilator lint_on UNUSEDPARAM
  parameter int RECORDS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ing_valid,
  input  logic        ing_sob,
  input  logic        ing_eob,
  input  logic [5:0]  ing_slot,
  input  logic [7:0]  ing_scale,
  input  logic [23:0] ing_llr,
  output logic        lookup_req,
  output logic [5:0]  lookup_slot,
  input  logic        lookup_ack,
  input  logic        lookup_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] lookup_entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        figures_valid,
  input  logic [11:0] figures_half,
  input  logic [9:0]  figures_words,
  output logic        claim_req,
  output logic [3:0]  claim_buffer,
  output logic [18:0] claim_fields,
  input  logic        claim_accept,
  input  logic        claim_ok,
  input  logic        claim_fail,
  output logic        end_req,
  output logic [3:0]  end_buffer,
  output logic [21:0] end_fields,
  input  logic        end_accept,
  output logic        abort_req,
  output logic [3:0]  abort_buffer,
  input  logic        abort_accept,
  output logic        wr_req,
  output logic [2:0]  wr_bank,
  output logic [8:0]  wr_row,
  output logic [31:0] wr_data,
  output logic        wr_write,
  output logic        wr_last,
  input  logic        wr_grant,
  output logic        event_overrun,
  output logic        event_disabled,
  output logic        event_abort,
  output logic        event_stray,
  output logic        event_truncated,
  output logic        event_short,
  output logic        event_long
);

  localparam logic [2:0] CARRIER_INDEX = 3'(CARRIER);
  localparam logic [9:0] MAX_SYMBOLS = 10'd512;

  typedef enum logic [1:0] {
    FRAME_IDLE = 2'd0,
    FRAME_OPEN = 2'd1,
    FRAME_DROP = 2'd2
  } frame_state_t;

  // input register
  logic        in_valid;
  logic        in_sob;
  logic        in_eob;
  logic [5:0]  in_slot;
  logic [7:0]  in_scale;
  logic [23:0] in_llr;
  logic        input_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sob <= 1'b0;
      in_eob <= 1'b0;
      in_slot <= '0;
      in_scale <= '0;
    end else begin
      in_valid <= ing_valid;
      in_sob <= ing_sob;
      in_eob <= ing_eob;
      if (ing_valid && ing_sob) begin
        in_slot <= ing_slot;
        in_scale <= ing_scale;
      end
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ing_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_llr <= ing_llr;
  end

  // burst records, oldest first from the head: the head owns the write context
  localparam int INDEX = $clog2(RECORDS);

  typedef logic [INDEX-1:0] index_t;
  typedef logic [$clog2(RECORDS + 1)-1:0] count_t;

  logic [RECORDS-1:0]       record_valid;
  logic [RECORDS-1:0]       record_asked;
  logic [RECORDS-1:0]       record_entry;
  logic [RECORDS-1:0]       record_sent;
  logic [RECORDS-1:0]       record_claimed;
  logic [RECORDS-1:0]       record_disabled;
  logic [RECORDS-1:0]       record_truncated;
  logic [RECORDS-1:0][5:0]  record_slot;
  logic [RECORDS-1:0][9:0]  record_couples;
  logic [RECORDS-1:0][2:0]  record_rate;
  logic [RECORDS-1:0][3:0]  record_buffer;
  logic [RECORDS-1:0][9:0]  record_symbols;
  logic [RECORDS-1:0][3:0]  record_entries;
  logic [RECORDS-1:0]       record_figured;
  logic [RECORDS-1:0][11:0] record_half;
  logic [RECORDS-1:0][9:0]  record_words;
  count_t                   record_count;
  index_t                   head;
  index_t                   second;
  index_t                   youngest;

  frame_state_t frame_state;
  index_t       frame_index;

  index_t      lookup_owner;

  logic        claim_wait;
  logic        claim_orphan;
  index_t      claim_owner;

  // second end slot, filled while the bus waits
  logic        end_next_valid;
  logic [3:0]  end_next_buffer;
  logic [21:0] end_next_fields;

  // stage k holds the lookup taken k + 1 edges ago
  localparam int FLIGHT = 6;
  localparam int ENTRY_STAGE = 2;

  logic [FLIGHT-1:0]      flight_valid;
  logic [FLIGHT-1:0]      flight_stale;
  index_t [FLIGHT-1:0]    flight_owner;
  index_t                 response_owner;
  index_t                 figures_owner;

  logic        context_valid;
  logic [2:0]  context_bank;
  logic [7:0]  context_word;
  logic [3:0]  context_buffer;

  // word fifo
  localparam int FIFO_DEPTH = 8;

  logic [3:0]                  fifo_write_pointer;
  logic [3:0]                  fifo_read_pointer;
  logic [3:0]                  fifo_count;
  logic [33:0]                 fifo_head;
  logic                        head_last;
  logic                        head_write;
  logic [FIFO_DEPTH-1:0][33:0] fifo_storage;

  assign fifo_count = fifo_write_pointer - fifo_read_pointer;
  assign fifo_head = fifo_storage[fifo_read_pointer[2:0]];
  assign head_last = fifo_head[33];
  assign head_write = fifo_head[32];

  // scale and pack pipeline
  logic               product_valid;
  logic               product_odd;
  logic               product_last;
  index_t             product_index;
  logic [3:0][9:0]    product;
  logic               product_clk;
  logic [15:0]        pack_low;
  logic               pack_clk;
  logic [15:0]        rounded;

  // length summary
  logic        summary_valid;
  logic [8:0]  summary_words;
  logic        summary_short;
  logic        summary_long;

  // write side
  logic granted;

  assign context_valid = record_valid[head] && record_claimed[head];
  assign context_buffer = record_buffer[head];

  // a last entry waits for a free end slot
  assign wr_req = context_valid && !granted && (fifo_count != 4'd0)
                  && (!head_last || (summary_valid && !end_next_valid));
  assign wr_bank = context_bank;
  assign wr_row = {context_buffer, context_word[7:3]};
  assign wr_data = fifo_head[31:0];
  assign wr_write = head_write;
  assign wr_last = head_last;

  // per-cycle decisions
  logic       pop;
  logic       retire;
  logic       response;
  logic       deliver;
  logic       entry_disabled;
  logic       defer_disabled;
  logic       drop_deferred;
  logic [RECORDS-1:0] abort_remove;
  logic [RECORDS-1:0] drop_disabled;
  logic [RECORDS-1:0] drop_overrun;
  logic [RECORDS-1:0] remove;
  logic [RECORDS-1:0] keep;
  logic       remove_head;
  logic       remove_youngest;
  count_t     count_after;
  index_t     head_after;
  index_t     allocate_index;
  logic       room;
  logic       claim_answer;
  logic       answer;
  logic       direct_abort;
  logic       abort_waits;
  logic       claim_found;
  index_t     claim_index;
  logic       defer_overrun;
  logic       grant_last;
  logic       figures_deliver;
  logic       context_load;
  logic       claim_issue;
  logic       frame_claimed;
  logic       start;
  logic       accept;
  logic       truncate;
  logic       claimed_abort;
  logic       completion_marker;
  logic       word_push;
  logic       push;
  index_t     push_index;
  logic [33:0] push_entry;
  logic [3:0] discard_read;
  logic [3:0] discard_write;
  logic       lookup_raise;
  index_t     raise_index;

  // position k of the ring from index
  function automatic index_t ring_add(index_t index, int k);
    int sum;
    sum = int'(index) + k;
    return index_t'((sum >= RECORDS) ? sum - RECORDS : sum);
  endfunction

  assign second = ring_add(head, 1);
  assign youngest = ring_add(head, int'(record_count) - 1);

  // wr_grant only reaches a flip-flop here. The pop follows a cycle later, and the head is not offered in that cycle.
  assign pop = granted;
  assign retire = pop && head_last;

  assign response_owner = flight_owner[ENTRY_STAGE];
  assign figures_owner = flight_owner[FLIGHT-1];
  assign response = lookup_valid && flight_valid[ENTRY_STAGE] && !flight_stale[ENTRY_STAGE];
  assign entry_disabled = !lookup_entry[31] || (lookup_entry[9:0] == 10'd0);
  assign frame_claimed = record_claimed[frame_index];
  assign start = in_valid && in_sob;

  always_comb begin
    abort_remove = '0;
    if (start && (frame_state == FRAME_OPEN)) begin
      abort_remove[frame_index] = 1'b1;
    end
  end

  assign deliver = response && !abort_remove[response_owner];

  // A disabled entry of the middle record cannot leave the fifo from either
  // end, so that record is marked and dropped once it is the head.
  assign defer_disabled = deliver && entry_disabled && (response_owner != head) && (response_owner != youngest);
  assign drop_deferred = record_valid[head] && record_disabled[head];

  // a failed claim of a middle record is dropped the same way
  assign defer_overrun = claim_answer && claim_fail && !abort_remove[claim_owner]
                         && (claim_owner != head) && (claim_owner != youngest);

  always_comb begin
    drop_disabled = '0;
    drop_overrun = '0;
    if (deliver && entry_disabled && !defer_disabled) begin
      drop_disabled[response_owner] = 1'b1;
    end
    if (drop_deferred) begin
      drop_disabled[head] = 1'b1;
    end
    if (claim_answer && claim_fail && !abort_remove[claim_owner] && !defer_overrun) begin
      drop_overrun[claim_owner] = 1'b1;
    end
  end

  assign answer = claim_wait && (claim_ok || claim_fail);
  assign claim_answer = answer && !claim_orphan;
  assign direct_abort = answer && claim_ok && (claim_orphan || abort_remove[claim_owner]);
  assign context_load = claim_answer && claim_ok && !abort_remove[claim_owner];
  assign grant_last = wr_grant && head_last;

  always_comb begin
    remove = abort_remove | drop_disabled | drop_overrun;
    remove[head] = remove[head] | retire;
  end

  assign keep = record_valid & ~remove;

  // records leave only from the head and from the youngest end
  assign remove_head = (record_count != '0) && remove[head];
  assign remove_youngest = (record_count >= count_t'(2)) && remove[youngest];
  assign count_after = record_count - count_t'(remove_head) - count_t'(remove_youngest);
  assign head_after = (remove_head && (count_after != '0)) ? second : head;
  assign allocate_index = ring_add(head_after, int'(count_after));
  assign room = count_after != count_t'(RECORDS);

  // removed records leave the fifo from the end their entries sit at
  assign discard_read = (remove_head && !retire) ? record_entries[head] - {3'd0, pop} : 4'd0;
  assign discard_write = remove_youngest ? record_entries[youngest] : 4'd0;

  // claims go in record order, one at a time
  always_comb begin
    claim_found = 1'b0;
    claim_index = head;
    for (int k = RECORDS - 1; k >= 0; k--) begin
      if ((count_t'(k) < record_count) && !record_sent[ring_add(head, k)] && !record_disabled[ring_add(head, k)]) begin
        claim_found = 1'b1;
        claim_index = ring_add(head, k);
      end
    end
  end

  assign abort_waits = abort_req || direct_abort || claimed_abort;

  // a claim never passes the lane's own abort
  assign claim_issue = claim_found && keep[claim_index] && record_entry[claim_index] && !claim_req
                       && (!claim_wait || answer) && !abort_waits;

  assign figures_deliver = figures_valid && flight_valid[FLIGHT-1] && !flight_stale[FLIGHT-1] && keep[figures_owner];

  // symbol framing
  assign accept = in_valid && ((in_sob && room)
                  || (!in_sob && (frame_state == FRAME_OPEN) && (record_symbols[frame_index] != MAX_SYMBOLS)));
  assign truncate = in_valid && !in_sob && (frame_state == FRAME_OPEN)
                    && (record_symbols[frame_index] == MAX_SYMBOLS);
  // The claim of the youngest record was the last one raised, so claim_buffer
  // still names its buffer when it is aborted.
  assign claimed_abort = start && (frame_state == FRAME_OPEN) && frame_claimed;
  assign completion_marker = truncate && in_eob && keep[frame_index];

  // round half up and saturate to -7..+7
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [8:0] shifted;
      shifted = $signed(product[j][9:1]) + $signed({8'd0, product[j][0]});
      if (shifted > 9'sd7) begin
        rounded[4*j +: 4] = 4'sd7;
      end else if (shifted < -9'sd7) begin
        rounded[4*j +: 4] = -4'sd7;
      end else begin
        rounded[4*j +: 4] = shifted[3:0];
      end
    end
  end

  assign word_push = product_valid && (product_odd || product_last) && keep[product_index];

  // markers come from the input stage and words from the pack stage. The one-in-ten symbol rate keeps them apart.
  always_comb begin
    push = 1'b0;
    push_index = frame_index;
    push_entry = '0;
    if (word_push) begin
      push = 1'b1;
      push_index = product_index;
      push_entry = {product_last, 1'b1, product_odd ? {rounded, pack_low} : {16'd0, rounded}};
    end else if (completion_marker) begin
      push = 1'b1;
      push_entry = {2'b10, 32'd0};
    end
    if (fifo_count[3]) begin
      push = 1'b0;
    end
  end

  // lookups go oldest first, so the asked records lead the order
  assign lookup_raise = !lookup_req && (keep & ~record_asked) != '0;
  always_comb begin
    raise_index = head;
    for (int k = RECORDS - 1; k >= 0; k--) begin
      if (keep[ring_add(head, k)] && !record_asked[ring_add(head, k)]) begin
        raise_index = ring_add(head, k);
      end
    end
  end

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_asked <= '0;
      record_entry <= '0;
      record_sent <= '0;
      record_claimed <= '0;
      record_disabled <= '0;
      record_count <= '0;
      record_truncated <= '0;
      record_slot <= '0;
      record_couples <= '0;
      record_rate <= '0;
      record_buffer <= '0;
      record_symbols <= '0;
      record_entries <= '0;
      record_figured <= '0;
      record_half <= '0;
      record_words <= '0;
      head <= '0;
      frame_state <= FRAME_IDLE;
      frame_index <= '0;
      lookup_req <= 1'b0;
      lookup_slot <= '0;
      lookup_owner <= '0;
      claim_req <= 1'b0;
      claim_buffer <= '0;
      claim_fields <= '0;
      claim_wait <= 1'b0;
      claim_orphan <= 1'b0;
      claim_owner <= '0;
      abort_req <= 1'b0;
      abort_buffer <= '0;
      end_req <= 1'b0;
      end_buffer <= '0;
      end_fields <= '0;
      end_next_valid <= 1'b0;
      end_next_buffer <= '0;
      end_next_fields <= '0;
      flight_valid <= '0;
      flight_stale <= '0;
      flight_owner <= '0;
      granted <= 1'b0;
      context_bank <= CARRIER_INDEX;
      context_word <= '0;
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      product_valid <= 1'b0;
      product_odd <= 1'b0;
      product_last <= 1'b0;
      product_index <= '0;
      event_overrun <= 1'b0;
      event_disabled <= 1'b0;
      event_abort <= 1'b0;
      event_stray <= 1'b0;
      event_truncated <= 1'b0;
      event_short <= 1'b0;
      event_long <= 1'b0;
    end else begin

      // records
      record_valid <= keep;
      record_count <= count_after + count_t'(start && room);
      head <= head_after;
      for (int r = 0; r < RECORDS; r++) begin
        if (push && (push_index == index_t'(r))) begin
          record_entries[r] <= record_entries[r] + 4'd1 - ((pop && (head == index_t'(r))) ? 4'd1 : 4'd0);
        end else if (pop && (head == index_t'(r))) begin
          record_entries[r] <= record_entries[r] - 4'd1;
        end
      end
      if (accept && !in_sob) begin
        record_symbols[frame_index] <= record_symbols[frame_index] + 10'd1;
      end
      if (truncate) begin
        record_truncated[frame_index] <= 1'b1;
      end
      if (figures_deliver) begin
        record_figured[figures_owner] <= 1'b1;
        record_half[figures_owner] <= figures_half;
        record_words[figures_owner] <= figures_words;
      end
      if (defer_disabled) begin
        record_disabled[response_owner] <= 1'b1;
      end
      if (defer_overrun) begin
        record_disabled[claim_owner] <= 1'b1;
      end
      if (context_load) begin
        record_claimed[claim_owner] <= 1'b1;
      end
      if (claim_issue) begin
        record_sent[claim_index] <= 1'b1;
      end
      if (deliver) begin
        record_entry[response_owner] <= 1'b1;
        record_couples[response_owner] <= lookup_entry[9:0];
        record_rate[response_owner] <= lookup_entry[12:10];
        record_buffer[response_owner] <= lookup_entry[16:13];
      end
      if (start && room) begin
        record_valid[allocate_index] <= 1'b1;
        record_asked[allocate_index] <= 1'b0;
        record_entry[allocate_index] <= 1'b0;
        record_disabled[allocate_index] <= 1'b0;
        record_sent[allocate_index] <= 1'b0;
        record_claimed[allocate_index] <= 1'b0;
        record_truncated[allocate_index] <= 1'b0;
        record_figured[allocate_index] <= 1'b0;
        record_slot[allocate_index] <= in_slot;
        record_symbols[allocate_index] <= 10'd1;
        record_entries[allocate_index] <= 4'd0;
      end
      if (lookup_raise) begin
        record_asked[raise_index] <= 1'b1;
      end

      // framing
      if (start) begin
        frame_index <= allocate_index;
        if (in_eob) begin
          frame_state <= FRAME_IDLE;
        end else if (room) begin
          frame_state <= FRAME_OPEN;
        end else begin
          frame_state <= FRAME_DROP;
        end
      end else if (in_valid && in_eob && (frame_state != FRAME_IDLE)) begin
        frame_state <= FRAME_IDLE;
      end else if ((frame_state == FRAME_OPEN) && remove[frame_index]) begin
        frame_state <= FRAME_DROP;
      end

      // plan lookup
      if (lookup_req && lookup_ack) begin
        lookup_req <= 1'b0;
      end else if (lookup_req && abort_remove[lookup_owner]) begin
        lookup_req <= 1'b0;
      end else if (lookup_raise) begin
        lookup_req <= 1'b1;
        lookup_slot <= record_slot[raise_index];
        lookup_owner <= raise_index;
      end

      // lookups in flight, stale once their record is removed
      flight_valid <= {flight_valid[FLIGHT-2:0], lookup_req && lookup_ack};
      flight_owner <= {flight_owner[FLIGHT-2:0], lookup_owner};
      flight_stale[0] <= abort_remove[lookup_owner];
      for (int k = 1; k < FLIGHT; k++) begin
        if (k == ENTRY_STAGE + 1) begin
          flight_stale[k] <= !deliver || entry_disabled;
        end else if (k > ENTRY_STAGE) begin
          flight_stale[k] <= flight_stale[k-1] || remove[flight_owner[k-1]];
        end else begin
          flight_stale[k] <= flight_stale[k-1] || abort_remove[flight_owner[k-1]];
        end
      end

      // buffer claim, withdrawn when its burst is aborted before the table takes it
      if (claim_req && claim_accept) begin
        claim_req <= 1'b0;
        claim_wait <= 1'b1;
        claim_orphan <= abort_remove[claim_owner];
      end else if (claim_req && abort_remove[claim_owner]) begin
        claim_req <= 1'b0;
      end else if (claim_issue) begin
        claim_req <= 1'b1;
        claim_owner <= claim_index;
        claim_buffer <= record_buffer[claim_index];
        claim_fields <= {record_slot[claim_index], record_rate[claim_index], record_couples[claim_index]};
      end
      if (answer) begin
        claim_wait <= 1'b0;
        claim_orphan <= 1'b0;
      end else if (claim_wait && abort_remove[claim_owner]) begin
        claim_orphan <= 1'b1;
      end

      // abort of a claimed burst, on its own bus
      if (direct_abort || claimed_abort) begin
        abort_req <= 1'b1;
        abort_buffer <= claim_buffer;
      end else if (abort_accept) begin
        abort_req <= 1'b0;
      end

      // completions, with a second slot behind a waiting bus. Both slots
      // follow the head while they are free, so the late grant reaches only
      // end_req and end_next_valid.
      if (end_req && end_accept) begin
        end_req <= end_next_valid || grant_last;
        end_next_valid <= 1'b0;
      end else if (!end_req) begin
        end_req <= grant_last;
      end else if (grant_last) begin
        end_next_valid <= 1'b1;
      end
      if (!end_req || end_accept) begin
        end_buffer <= end_next_valid ? end_next_buffer : context_buffer;
        end_fields <= end_next_valid ? end_next_fields
                      : {record_truncated[head], summary_long, summary_short, summary_words, record_symbols[head]};
      end
      if (!end_next_valid) begin
        end_next_buffer <= context_buffer;
        end_next_fields <= {record_truncated[head], summary_long, summary_short, summary_words, record_symbols[head]};
      end

      // write context
      if (remove_head) begin
        context_bank <= CARRIER_INDEX;
        context_word <= '0;
      end else if (pop && head_write) begin
        context_bank <= context_bank + 3'd1;
        context_word <= context_word + 8'd1;
      end

      // fifo pointers
      fifo_write_pointer <= fifo_write_pointer + {3'b000, push} - discard_write;
      fifo_read_pointer <= fifo_read_pointer + {3'b000, pop} + discard_read;

      // scale pipeline control
      product_valid <= accept;
      product_odd <= !in_sob && record_symbols[frame_index][0];
      product_last <= in_eob;
      product_index <= in_sob ? allocate_index : frame_index;

      // completion and events
      granted <= wr_grant && !remove_head;
      event_truncated <= wr_grant && head_last && record_truncated[head];
      event_short <= wr_grant && head_last && summary_short;
      event_long <= wr_grant && head_last && summary_long;
      event_overrun <= (claim_answer && claim_fail && !abort_remove[claim_owner]) || (start && !room);
      event_disabled <= deliver && entry_disabled;
      event_abort <= start && (frame_state != FRAME_IDLE);
      event_stray <= in_valid && !in_sob && (frame_state == FRAME_IDLE);
    end
  end

  // scale product
  logic signed [14:0]      llr_wide [4];
  logic signed [14:0]      scale_wide;

  assign scale_wide = {7'd0, in_scale};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      llr_wide[j] = {{9{in_llr[6*j+5]}}, in_llr[6*j +: 6]};
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // product bits 4:0 are dropped because rounding never looks below bit 5
  always_ff @(posedge product_clk) begin
    for (int j = 0; j < 4; j++) begin
      product[j] <= 10'((llr_wide[j] * scale_wide) >>> 5);
    end
  end

  // half word of an even symbol
  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (product_valid && !product_odd && !product_last),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_low <= rounded;
  end

  // fifo storage
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (fifo_write_pointer[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [33:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= push_entry;
    end

    assign fifo_storage[i] = entry_data;
  end

  // length summary of the head, from its symbol count and the plan figures
  logic [9:0]  head_symbols;
  logic [8:0]  symbol_words;
  logic [11:0] head_half;
  logic [9:0]  head_words;

  assign head_symbols = record_symbols[head];
  assign head_half = record_half[head];
  assign head_words = record_words[head];
  assign symbol_words = 9'((11'(head_symbols) + 11'd1) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_valid <= 1'b0;
      summary_words <= '0;
      summary_short <= 1'b0;
      summary_long <= 1'b0;
    end else begin
      summary_valid <= keep[head] && record_figured[head];
      summary_words <= (head_words < 10'(symbol_words)) ? 9'(head_words) : symbol_words;
      summary_short <= {1'b0, head_symbols, 1'b0} < head_half;
      summary_long <= head_half <= {1'b0, head_symbols - 10'd1, 1'b0};
    end
  end

endmodule
