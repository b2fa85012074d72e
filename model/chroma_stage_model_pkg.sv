// Chroma stage reference model
package chroma_stage_model_pkg;
  import chroma_lane_model_pkg::*;

  localparam int LANES          = 6;
  localparam int MACROS         = 102;
  localparam int MARCH_CYCLES   = 10 * 256;
  localparam int MBIST_LIMIT    = 3000;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_CYCLES  = 12'h00C;
  localparam logic [11:0] ADDR_FAIL0   = 12'h010;
  localparam logic [11:0] ADDR_FAIL1   = 12'h014;
  localparam logic [11:0] ADDR_FAIL2   = 12'h018;
  localparam logic [11:0] ADDR_FAIL3   = 12'h01C;
  localparam logic [11:0] ADDR_SCRATCH = 12'h020;

  localparam logic [31:0] ID_VALUE    = 32'h4353_0001;
  localparam logic [31:0] RESET_READ  = 32'hFFFF_FFFF;

  // Six lanes joined by the ring
  class stage_model;
    lane_model lanes [LANES];
    int        rows_sent [LANES];

    // register target
    logic [31:0] scratch;
    bit          busy;
    bit          done;
    bit          fail;
    int          cycles;
    bit          cycles_known;
    logic [MACROS-1:0] fail_flags;

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[lane] = new(lane);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[lane].next_lane = lanes[(lane + 1) % LANES];
      end
      core_reset();
    endfunction

    function int errors();
      int total;
      total = 0;
      foreach (lanes[lane]) begin
        total += lanes[lane].errors;
      end
      return total;
    endfunction

    function int unknown_checks();
      int total;
      total = 0;
      foreach (lanes[lane]) begin
        total += lanes[lane].unknown_checks;
      end
      return total;
    endfunction

    // Lanes only, as at the end of MBIST
    function void clear_lanes();
      foreach (lanes[lane]) begin
        lanes[lane].reset();
        rows_sent[lane] = 0;
      end
    endfunction

    // Core reset clears the lanes, MBIST results and SCRATCH
    function void core_reset();
      clear_lanes();
      scratch = 32'h0;
      busy = 0;
      done = 0;
      fail = 0;
      cycles = 0;
      cycles_known = 1;
      fail_flags = '0;
    endfunction

    function fetch_expect fetch(int lane, int edge_number, fetch_request request);
      return lanes[lane].fetch(edge_number, request);
    endfunction

    function void luma_beat(int lane, int edge_number, logic [319:0] data, logic [15:0] mode,
                            logic [16:0] header);
      lanes[lane].luma_beat(edge_number, data, mode, header);
    endfunction

    // Write-back, and the ring words of a CTU that it ends
    function void write_back(int lane, int edge_number, logic [39:0] data, logic [14:0] header);
      bit ended;
      bit send;
      int ctu_x;
      int word_cb [64];
      int word_cr [64];
      int word_dsyr [64];
      lanes[lane].write_back(edge_number, data, header, ended, send);
      if (!ended) begin
        return;
      end
      lanes[lane].end_chroma_ctu(ctu_x, word_cb, word_cr, word_dsyr);
      if (!send) begin
        return;
      end
      if (ctu_x == 0) begin
        rows_sent[lane]++;
      end
      for (int w = 0; w < 32; w++) begin
        lanes[(lane + 1) % LANES].receive_word(rows_sent[lane] - 1, 32 * ctu_x + w, edge_number, word_cb[2 * w],
                                               word_cb[2 * w + 1], word_cr[2 * w], word_cr[2 * w + 1],
                                               word_dsyr[2 * w], word_dsyr[2 * w + 1]);
      end
    endfunction

    // Register read as the target answers it when no reset interferes
    function logic [31:0] register_read(logic [11:0] address, output bit known);
      known = 1;
      case (address)
        ADDR_ID: begin
          return ID_VALUE;
        end
        ADDR_STATUS: begin
          return {29'h0, fail, done, busy};
        end
        ADDR_CYCLES: begin
          known = cycles_known;
          return cycles;
        end
        ADDR_FAIL0: begin
          return fail_flags[31:0];
        end
        ADDR_FAIL1: begin
          return fail_flags[63:32];
        end
        ADDR_FAIL2: begin
          return fail_flags[95:64];
        end
        ADDR_FAIL3: begin
          return {26'h0, fail_flags[101:96]};
        end
        ADDR_SCRATCH: begin
          return scratch;
        end
        default: begin
          return 32'h0;
        end
      endcase
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data);
      if (address == ADDR_SCRATCH) begin
        scratch = data;
      end
      if (address == ADDR_CONTROL && data[0] && !busy) begin
        mbist_start();
      end
    endfunction

    // MBIST outcome: the flags of the macros with a planted fault, the lanes cleared
    function void mbist_start();
      busy = 1;
      done = 0;
      fail = 0;
      cycles_known = 0;
    endfunction

    function void mbist_end(int measured_cycles, logic [MACROS-1:0] faulty = '0);
      busy = 0;
      done = 1;
      fail = |faulty;
      fail_flags = faulty;
      cycles = measured_cycles;
      cycles_known = 1;
      clear_lanes();
    endfunction

  endclass

endpackage
