// Luma beat intake
module luma_ingest #(
  parameter int DS_WIDTH = 8
) (
  input  logic         clk_core,
  input  logic         lane_rst,
  input  logic         reset_pending,
  input  logic         mbist_hold,
  input  logic         bist_active,
  input  logic         luma_valid,
  output logic         luma_ready,
  input  logic [319:0] luma_data,
  input  logic [15:0]  luma_mode,
  input  logic [16:0]  luma_hdr,
  output logic         luma_close,
  input  logic [1:0]   luma_lead,
  input  logic         luma_parity,
  input  logic         mode_ready,
  input  logic [1:0]   ring_slot_busy,
  output logic         beat_issue,
  output logic         beat_pop,
  output logic         beat_phase,
  output logic         beat_first,
  output logic [319:0] beat_data,
  output logic [16:0]  beat_header,
  output logic         beat_left_edge,
  output logic         half_valid,
  output logic [7:0]   half_address,
  output logic         half_high,
  output logic [31:0]  half_data,
  output logic         half_last
);

  logic [319:0] spare_data;
  logic [15:0]  spare_mode;
  logic [16:0]  spare_header;
  logic         spare_left_edge;
  logic         spare_valid;
  logic         spare_valid_next;
  logic [15:0]  head_mode;
  logic         head_valid;
  logic         head_valid_next;
  logic         head_load;
  logic         input_left_edge;
  logic         push;
  logic         head_second;
  logic [3:0]   head_by;
  logic         head_last;
  logic         blocked;
  logic         ctu_open;
  logic         port_closed;
  logic         start_ok;
  logic [15:0]  first_modes;

  // keep the head beat in flops and one spare behind it
  assign push            = luma_valid & luma_ready;
  assign luma_close      = push & luma_hdr[15] & luma_hdr[16];
  assign input_left_edge = (luma_hdr[12:8] == 5'd0) & (luma_hdr[3:0] == 4'd0);
  assign head_load       = beat_pop | ~head_valid;

  // The spare is full only while the head is, and luma_ready is low then, so it loads whenever it is empty.
  always_ff @(posedge clk_core) begin
    if (!spare_valid) begin
      spare_data      <= luma_data;
      spare_mode      <= luma_mode;
      spare_header    <= luma_hdr;
      spare_left_edge <= input_left_edge;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_load) begin
      if (spare_valid) begin
        beat_data      <= spare_data;
        head_mode      <= spare_mode;
        beat_header    <= spare_header;
        beat_left_edge <= spare_left_edge;
      end else begin
        beat_data      <= luma_data;
        head_mode      <= luma_mode;
        beat_header    <= luma_hdr;
        beat_left_edge <= input_left_edge;
      end
    end
  end

  assign head_valid_next  = head_load ? (spare_valid | push) : 1'b1;
  assign spare_valid_next = spare_valid ? ~head_load : (push & ~head_load);

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      luma_ready  <= 1'b0;
      port_closed <= 1'b1;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      luma_ready  <= ~mbist_hold & ~reset_pending & ~(head_valid_next & spare_valid_next) & start_ok;
      if (push) begin
        port_closed <= luma_hdr[15] & luma_hdr[16];
      end
    end
  end

  // Hold the first beat of a CTU at the port until the chroma side has ended the CTU two before it. The last
  // accepted beat tells whether the next one starts a CTU, so no header is needed.
  always_comb begin
    if (luma_close) begin
      start_ok = (luma_lead == 2'd0);
    end else if (port_closed) begin
      start_ok = (luma_lead <= 2'd1);
    end else begin
      start_ok = 1'b1;
    end
  end

  // decode the head beat
  assign head_by     = beat_header[7:4];
  assign head_last   = beat_header[15];
  assign head_second = beat_header[16];
  assign beat_first  = ~ctu_open;

  // hold beats for other units
  assign blocked = bist_active
                 | (head_second & ~mode_ready)
                 | (head_second & (head_by == 4'd15) & ring_slot_busy[luma_parity]);

  generate
    if (DS_WIDTH == 8) begin : g_full_rate
      assign beat_issue = head_valid & ~blocked;
      assign beat_pop   = beat_issue;
      assign beat_phase = 1'b0;
    end else begin : g_half_rate
      logic phase;

      // give each beat two filter cycles
      always_ff @(posedge clk_core) begin
        if (lane_rst) begin
          phase <= 1'b0;
        end else begin
          phase <= beat_issue & ~phase;
        end
      end

      assign beat_issue = phase | (head_valid & ~blocked);
      assign beat_pop   = phase;
      assign beat_phase = phase;
    end
  endgenerate

  // track the CTU boundary
  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      ctu_open <= 1'b0;
    end else if (beat_pop) begin
      ctu_open <= ~(head_last & head_second);
    end
  end

  // collect a block's modes
  always_ff @(posedge clk_core) begin
    if (beat_pop && !head_second) begin
      first_modes <= head_mode;
    end
  end

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= beat_pop & head_second;
    end
    half_address <= {luma_parity, beat_header[7:4], beat_header[3:1]};
    half_high    <= beat_header[0];
    half_data    <= {head_mode, first_modes};
    half_last    <= head_last;
  end

endmodule
