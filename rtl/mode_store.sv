// Luma mode store with merge buffer
module mode_store (
  input  logic        clk_core,
  input  logic        lane_rst,
  input  logic        bist_active,
  input  logic        scan_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        half_valid,
  input  logic [7:0]  half_address,
  input  logic        half_high,
  input  logic [31:0] half_data,
  input  logic        half_last,
  input  logic        mode_rd_req,
  input  logic [7:0]  mode_rd_addr,
  output logic        mode_ready,
  output logic [63:0] mode_rd_data,
  output logic        mode_ctu_done
);

  localparam int ENTRIES = 8;

  typedef enum logic [2:0] {
    MERGE_IDLE,
    MERGE_READ,
    MERGE_WAIT_MACRO,
    MERGE_WAIT_DATA,
    MERGE_CAPTURE,
    MERGE_WRITE
  } merge_state_t;

  logic               clear;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_full;
  logic [ENTRIES-1:0] entry_high;
  logic [7:0]         entry_address [ENTRIES];
  logic [31:0]        entry_low_data [ENTRIES];
  logic [31:0]        entry_high_data [ENTRIES];

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] claim;
  logic [ENTRIES-1:0] partner;
  logic [ENTRIES-1:0] take;
  logic               any_match;
  logic               any_free;
  logic               needs_merge;

  logic               flush_pending;
  logic               flush_parity;
  logic [ENTRIES-1:0] flush_open;
  logic [ENTRIES-1:0] flush_pick;
  logic               flush_active;
  logic [ENTRIES-1:0] flush_chosen;
  logic               flush_start;
  logic               flush_done;
  logic               waiting_valid;
  logic [7:0]         waiting_address;
  logic               waiting_high;
  logic [31:0]        waiting_data;
  logic               waiting_clock;

  logic               write_pick_valid;
  logic [2:0]         write_pick;
  logic               entry_write;
  logic               merge_write;
  logic               merge_read;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] full_next;
  logic               pick_valid_next;
  logic [2:0]         pick_next;

  merge_state_t       merge_state;
  merge_state_t       merge_state_next;
  logic [7:0]         merge_address;
  logic               merge_high;
  logic [31:0]        merge_low_data;
  logic [31:0]        merge_high_data;
  logic               merge_load;
  logic [7:0]         load_address;
  logic               load_high;
  logic [31:0]        load_data;

  logic               port_req;
  logic               port_we;
  logic [7:0]         port_address;
  logic [63:0]        port_data;

  // clear the buffers and open the gates in reset and MBIST
  assign clear = lane_rst | bist_active;

  // find a partner or free entry
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = entry_valid[entry] & ~entry_full[entry] & (entry_address[entry] == half_address);
    end
    allocate = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        allocate = '0;
        allocate[entry] = 1'b1;
      end
    end
  end

  assign any_match   = |match;
  assign any_free    = ~&entry_valid;
  assign needs_merge = half_valid & ~any_match & ~any_free;
  assign claim       = (half_valid & ~any_match) ? allocate : '0;
  assign partner     = half_valid ? match : '0;
  assign take        = claim | partner;

  // pick an open entry to flush
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      flush_open[entry] = entry_valid[entry] & ~entry_full[entry] & (entry_address[entry][7] == flush_parity);
    end
    flush_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (flush_open[entry]) begin
        flush_pick = '0;
        flush_pick[entry] = 1'b1;
      end
    end
  end

  // Register the flush pick. Only the flush frees an open entry of the ended CTU, and the engine is busy for
  // several cycles after each start, so the pick is never stale when it is used.
  always_ff @(posedge clk_core) begin
    if (clear) begin
      flush_active <= 1'b0;
    end else begin
      flush_active <= flush_pending & (|flush_open);
    end
    flush_chosen <= flush_pick;
  end

  assign flush_start = flush_active & (merge_state == MERGE_IDLE);

  always_comb begin
    logic parity_busy;
    parity_busy = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      parity_busy = parity_busy | (entry_valid[entry] & (entry_address[entry][7] == flush_parity));
    end
    parity_busy = parity_busy | (waiting_valid & (waiting_address[7] == flush_parity));
    flush_done  = flush_pending & (merge_state == MERGE_IDLE) & ~parity_busy;
  end

  assign mode_ctu_done = flush_done;

  // share the port, fetch first
  assign merge_write = ~mode_rd_req & (merge_state == MERGE_WRITE);
  assign entry_write = ~mode_rd_req & (merge_state != MERGE_WRITE) & write_pick_valid;
  assign merge_read  = ~mode_rd_req & (merge_state == MERGE_READ) & ~write_pick_valid;

  always_comb begin
    written = '0;
    if (entry_write) begin
      written[write_pick] = 1'b1;
    end
  end

  assign port_req     = mode_rd_req | (merge_state == MERGE_WRITE) | write_pick_valid | (merge_state == MERGE_READ);
  assign port_we      = ~mode_rd_req & ((merge_state == MERGE_WRITE) | write_pick_valid);
  assign port_address = mode_rd_req ? mode_rd_addr
                      : ((merge_state == MERGE_WRITE) | ~write_pick_valid) ? merge_address
                      : entry_address[write_pick];
  assign port_data    = (merge_state == MERGE_WRITE) ? {merge_high_data, merge_low_data}
                      : {entry_high_data[write_pick], entry_low_data[write_pick]};

  sram_256x64 u_sram (
    .clk         (clk_core),
    .bist_active (bist_active),
    .req         (port_req),
    .we          (port_we),
    .addr        (port_address),
    .wdata       (port_data),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .rdata       (mode_rd_data)
  );

  // update the entries
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      valid_next[entry] = (entry_valid[entry] & ~written[entry] & ~(flush_start & flush_chosen[entry])) | claim[entry];
      full_next[entry]  = ~claim[entry] & (entry_full[entry] | partner[entry]);
    end
    // Leave the flush out of the write pick, since a flushed entry is never full.
    pick_valid_next = 1'b0;
    pick_next       = 3'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if ((entry_valid[entry] && entry_full[entry] && !written[entry]) || partner[entry]) begin
        pick_valid_next = 1'b1;
        pick_next       = 3'(entry);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (clear) begin
      entry_valid      <= '0;
      entry_full       <= '0;
      write_pick_valid <= 1'b0;
    end else begin
      entry_valid      <= valid_next;
      entry_full       <= full_next;
      write_pick_valid <= pick_valid_next;
    end
    write_pick <= pick_next;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (claim[entry]) begin
        entry_address[entry] <= half_address;
        entry_high[entry]    <= half_high;
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic low_clock;
    logic high_clock;

    clock_gate u_low_gate (
      .clk         (clk_core),
      .enable      ((take[entry] & ~half_high) | clear),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    clock_gate u_high_gate (
      .clk         (clk_core),
      .enable      ((take[entry] & half_high) | clear),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    logic [31:0] low_data;
    logic [31:0] high_data;

    always_ff @(posedge low_clock) begin
      low_data <= half_data;
    end

    always_ff @(posedge high_clock) begin
      high_data <= half_data;
    end

    assign entry_low_data[entry]  = low_data;
    assign entry_high_data[entry] = high_data;
  end

  // Park a half that finds neither partner nor free entry. Only a parked half lowers mode_ready, so the lane
  // stalls for the ninth open half and not for eight.
  always_ff @(posedge clk_core) begin
    if (clear) begin
      waiting_valid <= 1'b0;
    end else if (needs_merge) begin
      waiting_valid <= 1'b1;
    end else if (merge_state == MERGE_IDLE && !flush_active) begin
      waiting_valid <= 1'b0;
    end
  end

  clock_gate u_waiting_gate (
    .clk         (clk_core),
    .enable      (needs_merge | clear),
    .test_enable (scan_en),
    .gated_clk   (waiting_clock)
  );

  always_ff @(posedge waiting_clock) begin
    waiting_address <= half_address;
    waiting_high    <= half_high;
    waiting_data    <= half_data;
  end

  // Merge the flushed entries ahead of a parked half. The flush frees entries, and a parked half of the next
  // CTU could otherwise keep the engine from them.
  assign merge_load = waiting_valid | flush_start;

  always_comb begin
    load_address = waiting_address;
    load_high    = waiting_high;
    load_data    = waiting_data;
    if (flush_active) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (flush_chosen[entry]) begin
          load_address = entry_address[entry];
          load_high    = entry_high[entry];
          load_data    = entry_high[entry] ? entry_high_data[entry] : entry_low_data[entry];
        end
      end
    end
  end

  always_comb begin
    merge_state_next = merge_state;
    case (merge_state)
      MERGE_IDLE: begin
        if (merge_load) begin
          merge_state_next = MERGE_READ;
        end
      end
      MERGE_READ: begin
        if (merge_read) begin
          merge_state_next = MERGE_WAIT_MACRO;
        end
      end
      MERGE_WAIT_MACRO: merge_state_next = MERGE_WAIT_DATA;
      MERGE_WAIT_DATA:  merge_state_next = MERGE_CAPTURE;
      MERGE_CAPTURE:    merge_state_next = MERGE_WRITE;
      MERGE_WRITE: begin
        if (merge_write) begin
          merge_state_next = MERGE_IDLE;
        end
      end
      default: merge_state_next = MERGE_IDLE;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (clear) begin
      merge_state <= MERGE_IDLE;
    end else begin
      merge_state <= merge_state_next;
    end
    if (merge_state == MERGE_IDLE && merge_load) begin
      merge_address <= load_address;
      merge_high    <= load_high;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_merge_half
    logic        merge_clock;
    logic        own_half;
    logic        read_half;
    logic [31:0] merge_next;

    // load the lone half, then the read
    assign own_half   = (merge_state == MERGE_IDLE) & merge_load & (load_high == half[0]);
    assign read_half  = (merge_state == MERGE_CAPTURE) & (merge_high != half[0]);
    assign merge_next = (merge_state == MERGE_CAPTURE) ? mode_rd_data[32*half +: 32] : load_data;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (own_half | read_half | clear),
      .test_enable (scan_en),
      .gated_clk   (merge_clock)
    );

    if (half == 0) begin : g_low
      always_ff @(posedge merge_clock) begin
        merge_low_data <= merge_next;
      end
    end else begin : g_high
      always_ff @(posedge merge_clock) begin
        merge_high_data <= merge_next;
      end
    end
  end

  // close the CTU
  always_ff @(posedge clk_core) begin
    if (clear) begin
      flush_pending <= 1'b0;
    end else if (half_valid && half_last) begin
      flush_pending <= 1'b1;
    end else if (flush_done) begin
      flush_pending <= 1'b0;
    end
    if (half_valid && half_last) begin
      flush_parity <= half_address[7];
    end
  end

  // lower mode_ready while a half is parked
  always_ff @(posedge clk_core) begin
    if (clear) begin
      mode_ready <= 1'b0;
    end else begin
      mode_ready <= ~needs_merge & ~(waiting_valid & ((merge_state != MERGE_IDLE) | flush_active));
    end
  end

endmodule
