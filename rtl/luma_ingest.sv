// Luma beat intake
module luma_ingest #(
  parameter int DS_WIDTH = 8
) (
  input  logic         clk_core,
  input  logic         lane_rst,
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
  output logic         half_valid,
  output logic [7:0]   half_address,
  output logic         half_high,
  output logic [31:0]  half_data,
  output logic         half_last
);

  logic [319:0] entry_data [2];
  logic [15:0]  entry_mode [2];
  logic [16:0]  entry_header [2];
  logic [1:0]   entry_valid;
  logic [1:0]   entry_valid_next;
  logic         write_pointer;
  logic         read_pointer;
  logic         push;
  logic         head_valid;
  logic [15:0]  head_mode;
  logic         head_second;
  logic [3:0]   head_by;
  logic         head_last;
  logic         blocked;
  logic         ctu_open;
  logic         port_closed;
  logic         start_ok;
  logic [15:0]  first_modes;

  // skid buffer of two beats
  assign push       = luma_valid & luma_ready;
  assign luma_close = push & luma_hdr[15] & luma_hdr[16];

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (luma_ready && write_pointer == entry[0]) begin
        entry_data[entry]   <= luma_data;
        entry_mode[entry]   <= luma_mode;
        entry_header[entry] <= luma_hdr;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      entry_valid_next[entry] = entry_valid[entry];
      if (beat_pop && read_pointer == entry[0]) begin
        entry_valid_next[entry] = 1'b0;
      end
      if (push && write_pointer == entry[0]) begin
        entry_valid_next[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      luma_ready    <= 1'b0;
      port_closed   <= 1'b1;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ beat_pop;
      luma_ready    <= ~mbist_hold & ~&entry_valid_next & start_ok;
      if (push) begin
        port_closed <= luma_hdr[15] & luma_hdr[16];
      end
    end
  end

  // take the first beat of CTU k only after the chroma side ended CTU k-2
  always_comb begin
    if (luma_close) begin
      start_ok = (luma_lead == 2'd0);
    end else if (port_closed) begin
      start_ok = (luma_lead <= 2'd1);
    end else begin
      start_ok = 1'b1;
    end
  end

  // present the head beat
  assign head_valid  = entry_valid[read_pointer];
  assign beat_data   = entry_data[read_pointer];
  assign beat_header = entry_header[read_pointer];
  assign head_mode   = entry_mode[read_pointer];
  assign head_by     = beat_header[7:4];
  assign head_last   = beat_header[15];
  assign head_second = beat_header[16];
  assign beat_first  = ~ctu_open;

  // hold back beats that depend on other units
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

      // each beat takes two cycles of the filter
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

  // collect the four modes of a block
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
