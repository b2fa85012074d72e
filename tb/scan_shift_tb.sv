// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains::*;

  localparam realtime PERIOD = 10ns;

  logic       clk = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  // Shift clock at 100 MHz
  always #(PERIOD / 2) clk = ~clk;

`ifdef SCAN_STAGE
  // Both clocks in phase, as the tester drives them
  chroma_stage dut (
    .clk_core        (clk),
    .clk_reg         (clk),
    .rst_core_n      (1'b1),
    .rst_reg_n       (1'b1),
    .luma_valid      ('0),
    .luma_ready      (),
    .luma_data       ('0),
    .luma_mode       ('0),
    .luma_hdr        ('0),
    .wb_valid        ('0),
    .wb_ready        (),
    .wb_data         ('0),
    .wb_hdr          ('0),
    .fetch_req_valid ('0),
    .fetch_req_ready (),
    .fetch_req_op    ('0),
    .fetch_req_x     ('0),
    .fetch_req_y     ('0),
    .fetch_req_log2w ('0),
    .fetch_req_log2h ('0),
    .fetch_req_index ('0),
    .fetch_req_tr    ('0),
    .fetch_req_bl    ('0),
    .fetch_req_tag   ('0),
    .fetch_rsp_valid (),
    .fetch_rsp_tag   (),
    .fetch_rsp_data  (),
    .reg_req         (1'b0),
    .reg_ack         (),
    .reg_we          (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_rdata       (),
    .mbist_done      (),
    .mbist_fail      (),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  chroma_lane dut (
    .clk_core         (clk),
    .rst_core_n       (1'b1),
    .luma_valid       (1'b0),
    .luma_ready       (),
    .luma_data        ('0),
    .luma_mode        ('0),
    .luma_hdr         ('0),
    .wb_valid         (1'b0),
    .wb_ready         (),
    .wb_data          ('0),
    .wb_hdr           ('0),
    .fetch_req_valid  (1'b0),
    .fetch_req_ready  (),
    .fetch_req_op     ('0),
    .fetch_req_x      ('0),
    .fetch_req_y      ('0),
    .fetch_req_log2w  ('0),
    .fetch_req_log2h  ('0),
    .fetch_req_index  ('0),
    .fetch_req_tr     ('0),
    .fetch_req_bl     ('0),
    .fetch_req_tag    ('0),
    .fetch_rsp_valid  (),
    .fetch_rsp_tag    (),
    .fetch_rsp_data   (),
    .link_in_valid    (1'b0),
    .link_in_ready    (),
    .link_in_data     ('0),
    .link_in_index    ('0),
    .link_out_valid   (),
    .link_out_ready   (1'b0),
    .link_out_data    (),
    .link_out_index   (),
    .mbist_in_hold    (1'b0),
    .mbist_in_active  (1'b0),
    .mbist_in_clear   (1'b0),
    .mbist_in_valid   (1'b0),
    .mbist_in_write   (1'b0),
    .mbist_in_data    (1'b0),
    .mbist_in_addr    ('0),
    .mbist_in_shift   (1'b0),
    .mbist_in_status  (1'b0),
    .mbist_in_idle    (1'b1),
    .mbist_out_hold   (),
    .mbist_out_active (),
    .mbist_out_clear  (),
    .mbist_out_valid  (),
    .mbist_out_write  (),
    .mbist_out_data   (),
    .mbist_out_addr   (),
    .mbist_out_shift  (),
    .mbist_out_status (),
    .mbist_out_idle   (),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // Draw each chain's bits from a 31-bit LFSR with a seed of its own
  logic [30:0] lfsr [COUNT];
  bit          sent [COUNT][CYCLES];
  int          checked [COUNT];
  int          wrong [COUNT];
  int          unknown [COUNT];
  int          early [COUNT];

  function automatic logic [30:0] advance(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    int failed;

    for (int chain = 0; chain < COUNT; chain++) begin
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h5a5a5a5;
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      early[chain] = 0;
      $display("scan chain %0d: expecting %0d cycles, %s", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true");
    end

    // Sample and drive in the middle of the low phase, where the lockup latches are open.
    // The bit driven in cycle n is taken at the next rising edge and leaves the chain in cycle n + LENGTH.
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < COUNT; chain++) begin
        int from;
        from = cycle - LENGTH[chain];
        if (from >= 0) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            if (unknown[chain] < 3) begin
              $display("scan chain %0d: X at cycle %0d", chain, cycle);
            end
            unknown[chain]++;
          end else if (scan_out[chain] !== (sent[chain][from] ^ INVERTED[chain])) begin
            if (wrong[chain] < 3) begin
              $display("scan chain %0d: bit %0d arrived wrong at cycle %0d", chain, from, cycle);
            end
            wrong[chain]++;
          end
        end else if (from == -1 && !$isunknown(scan_out[chain])) begin
          // One cycle early the output must still carry the unknown bit taken at the first edge.
          early[chain]++;
        end
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = advance(lfsr[chain]);
      end
      if (cycle % 1000 == 999) begin
        $display("scan shift: %0d of %0d cycles at %0.0f ns", cycle + 1, CYCLES, $realtime);
      end
      @(negedge clk);
    end

    // Give each chain a verdict
    failed = 0;
    for (int chain = 0; chain < COUNT; chain++) begin
      if (checked[chain] == 0 || wrong[chain] != 0 || unknown[chain] != 0 || early[chain] != 0) begin
        failed++;
        $display("scan chain %0d: FAIL %0d bits checked, %0d wrong, %0d X, %0d known before the first bit",
                 chain, checked[chain], wrong[chain], unknown[chain], early[chain]);
      end else begin
        $display("scan chain %0d: PASS %0d bits after %0d cycles, %s", chain, checked[chain],
                 LENGTH[chain], INVERTED[chain] ? "inverted" : "true");
      end
    end
    if (failed != 0) begin
      $display("scan shift: FAIL %0d of %0d chains", failed, COUNT);
      $error("scan shift failed");
    end else begin
      $display("scan shift: PASS %0d chains", COUNT);
    end
    $finish;
  end

endmodule
