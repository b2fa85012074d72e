// Chroma lane reference model
package chroma_lane_model_pkg;

  localparam int UNKNOWN    = -1;
  localparam int LATENCY    = 6;
  localparam int PARAMS_GAP = 8;

  // Merge buffer of the mode store. The flush of eight entries takes about 50 cycles, and the model allows 10
  // for each, so that it never frees an entry before the lane does. A merged entry stays until its word is
  // written, which a fetch's mode read can put off, so the model holds it for 4 cycles.
  localparam int MERGE_ENTRIES      = 8;
  localparam int MERGE_FLUSH_CYCLES = 10;
  localparam int MERGE_WRITE_CYCLES = 4;

  localparam int OP_TOP    = 0;
  localparam int OP_LEFT   = 1;
  localparam int OP_CORNER = 2;
  localparam int OP_LUMA   = 3;
  localparam int OP_PARAMS = 4;

  localparam int DIV_SIG [16] = '{0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0};

  function automatic int floor_log2(int value);
    int result;
    result = 0;
    while ((value >> (result + 1)) > 0) begin
      result++;
    end
    return result;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [24:0] pack_set(int a, int k, int b);
    logic [24:0] set;
    set[5:0]   = a[5:0];
    set[9:6]   = k[3:0];
    set[24:10] = b[14:0];
    return set;
  endfunction

  // Derive the Cb and Cr sets {cr, cb} from 0, 2 or 4 picks
  function automatic logic [49:0] cclm_sets(int count, int luma [4], int cb [4], int cr [4]);
    int y [4];
    int c [2][4];
    int mn0;
    int mn1;
    int mx0;
    int mx1;
    int swap;
    int max_y;
    int min_y;
    int max_c;
    int min_c;
    int diff;
    int dc;
    int s;
    int nd;
    int v;
    int a;
    int k;
    int b;
    logic [49:0] sets;

    if (count == 0) begin
      return {pack_set(0, 0, 512), pack_set(0, 0, 512)};
    end

    // expand two picks to four
    if (count == 2) begin
      y = '{luma[1], luma[0], luma[1], luma[0]};
      c[0] = '{cb[1], cb[0], cb[1], cb[0]};
      c[1] = '{cr[1], cr[0], cr[1], cr[0]};
    end else begin
      y = luma;
      c[0] = cb;
      c[1] = cr;
    end

    // group the two smaller and two larger luma values
    mn0 = 0;
    mn1 = 2;
    mx0 = 1;
    mx1 = 3;
    if (y[mn0] > y[mn1]) begin
      swap = mn0;
      mn0 = mn1;
      mn1 = swap;
    end
    if (y[mx0] > y[mx1]) begin
      swap = mx0;
      mx0 = mx1;
      mx1 = swap;
    end
    if (y[mn0] > y[mx1]) begin
      swap = mn0;
      mn0 = mx0;
      mx0 = swap;
      swap = mn1;
      mn1 = mx1;
      mx1 = swap;
    end
    if (y[mn1] > y[mx0]) begin
      swap = mn1;
      mn1 = mx0;
      mx0 = swap;
    end
    max_y = (y[mx0] + y[mx1] + 1) >> 1;
    min_y = (y[mn0] + y[mn1] + 1) >> 1;
    diff = max_y - min_y;

    // slope, shift and offset per component
    for (int comp = 0; comp < 2; comp++) begin
      max_c = (c[comp][mx0] + c[comp][mx1] + 1) >> 1;
      min_c = (c[comp][mn0] + c[comp][mn1] + 1) >> 1;
      if (diff == 0) begin
        a = 0;
        k = 0;
        b = min_c;
      end else begin
        dc = max_c - min_c;
        s = floor_log2(diff);
        nd = ((diff << 4) >> s) & 15;
        s = s + ((nd != 0) ? 1 : 0);
        v = (dc != 0) ? floor_log2((dc < 0) ? -dc : dc) + 1 : 0;
        a = (dc * (DIV_SIG[nd] | 8) + ((v > 0) ? (1 << (v - 1)) : 0)) >>> v;
        if (3 + s - v < 1) begin
          k = 1;
          a = (a > 0) ? 15 : ((a < 0) ? -15 : 0);
        end else begin
          k = 3 + s - v;
        end
        b = min_c - ((a * min_y) >>> k);
      end
      sets[25*comp +: 25] = pack_set(a, k, b);
    end
    return sets;
  endfunction

  // One CTU as the luma side stored it
  class luma_ctu;
    int  sequence_number;
    int  ctu_x;
    bit  top;
    bit  rlast;
    bit  complete;
    bit  full_height;
    int  dsy [64][64];
    int  dsyr [64];
    int  mode [32][32];

    function new(int number, int column, bit top_row, bit row_last);
      sequence_number = number;
      ctu_x = column;
      top = top_row;
      rlast = row_last;
      complete = 0;
      full_height = 0;
      for (int row = 0; row < 64; row++) begin
        for (int col = 0; col < 64; col++) begin
          dsy[row][col] = UNKNOWN;
        end
        dsyr[row] = UNKNOWN;
      end
      for (int row = 0; row < 32; row++) begin
        for (int col = 0; col < 32; col++) begin
          mode[row][col] = UNKNOWN;
        end
      end
    endfunction
  endclass

  // One received above row, by picture chroma column
  class above_row;
    int cb [2048];
    int cr [2048];
    int dsyr [2048];
    int sent_edge [1024];
    int words_written;

    function new();
      words_written = 0;
      for (int col = 0; col < 2048; col++) begin
        cb[col] = UNKNOWN;
        cr[col] = UNKNOWN;
        dsyr[col] = UNKNOWN;
      end
      for (int index = 0; index < 1024; index++) begin
        sent_edge[index] = -1;
      end
    endfunction
  endclass

  // A fetch request as the lane sees it
  class fetch_request;
    int op;
    int x;
    int y;
    int log2w;
    int log2h;
    int index;
    int tr;
    int bl;
    int tag;
  endclass

  // Expected response: data, the bits that are known, and the request
  class fetch_expect;
    int           edge_due;
    int           accept_edge;
    int           tag;
    logic [159:0] data;
    logic [159:0] care;
    fetch_request request;
    int           chroma_sequence;
    int           ctu_x;
    bit           top;
    bit           rlast;
    bit           avail_left;
    bit           avail_top;

    function string what();
      string text;
      text = $sformatf("op %0d x %0d y %0d %0dx%0d index %0d tr %0d bl %0d tag %0d", request.op, request.x,
                       request.y, 1 << request.log2w, 1 << request.log2h, request.index, request.tr, request.bl,
                       request.tag);
      if (chroma_sequence < 0) begin
        return text;
      end
      return $sformatf("chroma CTU %0d (ctu_x %0d, top %0d, rlast %0d, availL %0d, availT %0d) %s",
                       chroma_sequence, ctu_x, top, rlast, avail_left, avail_top, text);
    endfunction
  endclass

  // Expected responses of one lane, oldest first
  class response_queue;
    fetch_expect items [$];
  endclass

  // One lane
  class lane_model;
    int    lane;
    int    errors;
    int    unknown_checks;

    // luma side
    int      luma_sequence;
    luma_ctu luma_records [int];
    luma_ctu luma_current;
    int      luma_y [128][128];
    int      previous_column [128];
    bit      previous_valid;

    // merge buffer
    bit merge_open [int];
    int merge_written [$];
    int merge_left;
    int merge_left_edge;
    int merge_full_edge;
    int merge_full_count;
    int merge_flush_count;
    int merge_write_count;

    // chroma side
    int chroma_sequence;
    int row_value [2][64];
    int row_line [2][64];
    int column_value [2][64];
    int column_line [2][64];

    // corner store
    int row_copy_value [2][16];
    int row_copy_row [2][16];
    bit row_copy_this_ctu [2][16];
    int column_copy_value [2][32];
    int column_copy_column [2][32];
    int corner [2][16];

    // above rows
    above_row received_rows [int];
    int       rows_received;
    int       rows_used;
    above_row row_in_use;
    int       context_sequence;
    lane_model next_lane;

    // current block for PARAMS
    bit block_active;
    int block_x;
    int block_y;
    int block_log2w;
    int block_log2h;
    int block_tr;
    int block_bl;
    int next_top;
    int next_left;
    bit block_broken;
    int last_left_edge;
    int top_dsy [64];
    int top_cb [64];
    int top_cr [64];
    int left_dsy [64];
    int left_cb [64];
    int left_cr [64];

    function new(int index);
      lane = index;
      errors = 0;
      unknown_checks = 0;
      merge_full_count = 0;
      merge_flush_count = 0;
      merge_write_count = 0;
      next_lane = null;
      reset();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 20) begin
        $display("ERROR: lane %0d model: %s", lane, text);
      end
    endfunction

    // Clear every lane state, as a core reset or the end of MBIST does
    function void reset();
      luma_sequence = 0;
      luma_records.delete();
      luma_current = null;
      previous_valid = 0;
      for (int row = 0; row < 128; row++) begin
        previous_column[row] = UNKNOWN;
      end
      merge_open.delete();
      merge_written.delete();
      merge_left = 0;
      merge_left_edge = 0;
      merge_full_edge = -1000000;
      chroma_sequence = 0;
      for (int comp = 0; comp < 2; comp++) begin
        for (int pos = 0; pos < 64; pos++) begin
          row_value[comp][pos] = UNKNOWN;
          row_line[comp][pos] = UNKNOWN;
          column_value[comp][pos] = UNKNOWN;
          column_line[comp][pos] = UNKNOWN;
        end
        for (int group = 0; group < 16; group++) begin
          row_copy_value[comp][group] = UNKNOWN;
          row_copy_row[comp][group] = UNKNOWN;
          row_copy_this_ctu[comp][group] = 0;
          corner[comp][group] = UNKNOWN;
        end
        // A cleared copy is taken to hold column 0, so its first overwrite lands in corner group 0.
        for (int odd = 0; odd < 32; odd++) begin
          column_copy_value[comp][odd] = UNKNOWN;
          column_copy_column[comp][odd] = 0;
        end
      end
      received_rows.delete();
      rows_received = 0;
      rows_used = 0;
      row_in_use = null;
      context_sequence = -1;
      block_active = 0;
      block_broken = 1;
    endfunction

    // Luma beat
    function void luma_beat(int edge_number, logic [319:0] data, logic [15:0] mode, logic [16:0] header);
      int bx;
      int by;
      int beat;
      int base_row;
      bit last_block;

      bx = header[3:0];
      by = header[7:4];
      beat = header[16];
      last_block = header[15];

      // start a CTU; the flags are compared first because one simulator passes a bit-select unmasked
      if (luma_current == null) begin
        int column;
        bit top_row;
        bit row_last;
        column = int'(header[12:8]);
        top_row = (header[13] == 1'b1);
        row_last = (header[14] == 1'b1);
        luma_current = new(luma_sequence, column, top_row, row_last);
        luma_records[luma_sequence] = luma_current;
        for (int row = 0; row < 128; row++) begin
          for (int col = 0; col < 128; col++) begin
            luma_y[row][col] = UNKNOWN;
          end
        end
      end

      // store samples and modes
      base_row = 8 * by + 4 * beat;
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 8; i++) begin
          luma_y[base_row + j][8 * bx + i] = data[10 * (8 * j + i) +: 10];
        end
      end
      luma_current.mode[2 * by + beat][2 * bx] = mode[7:0];
      luma_current.mode[2 * by + beat][2 * bx + 1] = mode[15:8];

      if (beat == 1) begin
        downsample_block(bx, by);
        track_halves(edge_number, bx, by);
        if (last_block) begin
          luma_current.complete = 1;
          merge_left = merge_open.size();
          merge_left_edge = edge_number;
          merge_open.delete();
          for (int row = 0; row < 128; row++) begin
            previous_column[row] = luma_y[row][127];
          end
          previous_valid = 1;
          luma_sequence++;
          luma_current = null;
          if (luma_records.exists(luma_sequence - 6)) begin
            luma_records.delete(luma_sequence - 6);
          end
        end
      end
    endfunction

    function int left_luma(int row, int bx);
      if (bx > 0) begin
        return luma_y[row][8 * bx - 1];
      end
      if (luma_current.ctu_x == 0) begin
        return luma_y[row][0];
      end
      if (!previous_valid) begin
        return UNKNOWN;
      end
      return previous_column[row];
    endfunction

    function int luma_at(int row, int col, int bx);
      if (col < 8 * bx) begin
        return left_luma(row, bx);
      end
      return luma_y[row][col];
    endfunction

    function void downsample_block(int bx, int by);
      int taps [6];
      bit known;
      int sum;
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          int cx;
          int cy;
          cx = 4 * bx + i;
          cy = 4 * by + j;
          taps[0] = luma_at(2 * cy, 2 * cx - 1, bx);
          taps[1] = luma_at(2 * cy + 1, 2 * cx - 1, bx);
          taps[2] = luma_y[2 * cy][2 * cx];
          taps[3] = luma_y[2 * cy + 1][2 * cx];
          taps[4] = luma_y[2 * cy][2 * cx + 1];
          taps[5] = luma_y[2 * cy + 1][2 * cx + 1];
          known = 1;
          foreach (taps[t]) begin
            if (taps[t] == UNKNOWN) begin
              known = 0;
            end
          end
          sum = taps[0] + taps[1] + 2 * taps[2] + 2 * taps[3] + taps[4] + taps[5] + 4;
          luma_current.dsy[cy][cx] = known ? (sum >> 3) : UNKNOWN;
        end
      end

      // three-tap filter of luma row 127
      if (by == 15) begin
        luma_current.full_height = 1;
        for (int i = 0; i < 4; i++) begin
          int cx;
          cx = 4 * bx + i;
          taps[0] = luma_at(127, 2 * cx - 1, bx);
          taps[1] = luma_y[127][2 * cx];
          taps[2] = luma_y[127][2 * cx + 1];
          if (taps[0] == UNKNOWN || taps[1] == UNKNOWN || taps[2] == UNKNOWN) begin
            luma_current.dsyr[cx] = UNKNOWN;
          end else begin
            luma_current.dsyr[cx] = (taps[0] + 2 * taps[1] + taps[2] + 2) >> 2;
          end
        end
      end
    endfunction

    // A half word takes its partner's entry, or a free one. A half that finds neither waits for its
    // read-modify-write, and its partner later opens an entry that stays until the flush after the CTU.
    function void track_halves(int edge_number, int bx, int by);
      int address;
      address = 8 * by + bx / 2;
      if (merge_open.exists(address)) begin
        merge_open.delete(address);
        merge_written.push_back(edge_number);
      end else if (merge_held(edge_number) < MERGE_ENTRIES) begin
        merge_open[address] = 1;
      end else begin
        merge_full_edge = edge_number;
        merge_full_count++;
        if (merge_open.size() + merge_writing(edge_number) < MERGE_ENTRIES) begin
          merge_flush_count++;
        end
        if (merge_open.size() + merge_left_held(edge_number) < MERGE_ENTRIES) begin
          merge_write_count++;
        end
      end
    endfunction

    // Entries of the previous CTU that may still wait for their flush
    function int merge_left_held(int edge_number);
      return max_int(0, merge_left - (edge_number - merge_left_edge) / MERGE_FLUSH_CYCLES);
    endfunction

    // Merged entries whose word may not be written yet
    function int merge_writing(int edge_number);
      while (merge_written.size() > 0 && edge_number - merge_written[0] >= MERGE_WRITE_CYCLES) begin
        void'(merge_written.pop_front());
      end
      return merge_written.size();
    endfunction

    function int merge_held(int edge_number);
      return merge_open.size() + merge_writing(edge_number) + merge_left_held(edge_number);
    endfunction

    function int open_halves();
      return merge_open.size();
    endfunction

    function int luma_done_count();
      return luma_sequence;
    endfunction

    // Set up the above row when the chroma side enters a CTU
    function luma_ctu chroma_context(int edge_number, fetch_expect response);
      luma_ctu record;
      record = null;
      if (luma_records.exists(chroma_sequence)) begin
        record = luma_records[chroma_sequence];
      end
      if (record == null) begin
        error($sformatf("edge %0d: %s accepted before the luma side started chroma CTU %0d", edge_number,
                        response.what(), chroma_sequence));
        return null;
      end
      if (!record.complete) begin
        error($sformatf("edge %0d: %s accepted before the luma side ended chroma CTU %0d", edge_number,
                        response.what(), chroma_sequence));
        return null;
      end
      if (context_sequence != chroma_sequence) begin
        context_sequence = chroma_sequence;
        if (record.ctu_x == 0) begin
          if (record.top) begin
            row_in_use = null;
          end else begin
            if (!received_rows.exists(rows_used)) begin
              received_rows[rows_used] = new();
            end
            row_in_use = received_rows[rows_used];
            if (received_rows.exists(rows_used - 1)) begin
              received_rows.delete(rows_used - 1);
            end
            rows_used++;
          end
        end
      end
      return record;
    endfunction

    // Ring words from the lane above
    function above_row incoming_row(int row_number);
      if (!received_rows.exists(row_number)) begin
        received_rows[row_number] = new();
      end
      return received_rows[row_number];
    endfunction

    function void receive_word(int row_number, int index, int ended_edge, int cb0, int cb1, int cr0, int cr1,
                               int dsy0, int dsy1);
      above_row row;
      row = incoming_row(row_number);
      row.sent_edge[index] = ended_edge;
      row.cb[2 * index] = cb0;
      row.cb[2 * index + 1] = cb1;
      row.cr[2 * index] = cr0;
      row.cr[2 * index + 1] = cr1;
      row.dsyr[2 * index] = dsy0;
      row.dsyr[2 * index + 1] = dsy1;
      row.words_written = max_int(row.words_written, index + 1);
    endfunction

    // Raw neighbour samples
    function int above_chroma(int comp, luma_ctu record, int y, int px);
      int column;
      if (y > 0) begin
        if (px < 0 || px > 63) begin
          return UNKNOWN;
        end
        return row_value[comp][px];
      end
      column = 64 * record.ctu_x + px;
      if (row_in_use == null || column < 0) begin
        return UNKNOWN;
      end
      return (comp == 0) ? row_in_use.cb[column] : row_in_use.cr[column];
    endfunction

    function int above_dsy(luma_ctu record, int y, int px);
      int column;
      if (y > 0) begin
        if (px < 0 || px > 63) begin
          return UNKNOWN;
        end
        return record.dsy[y - 1][px];
      end
      column = 64 * record.ctu_x + px;
      if (row_in_use == null || column < 0) begin
        return UNKNOWN;
      end
      return row_in_use.dsyr[column];
    endfunction

    function int left_chroma(int comp, int py);
      if (py < 0 || py > 63) begin
        return UNKNOWN;
      end
      return column_value[comp][py];
    endfunction

    function int left_dsy_at(luma_ctu record, int x, int py);
      if (py < 0 || py > 63) begin
        return UNKNOWN;
      end
      if (x > 0) begin
        return record.dsy[py][x - 1];
      end
      if (!luma_records.exists(chroma_sequence - 1)) begin
        return UNKNOWN;
      end
      return luma_records[chroma_sequence - 1].dsy[py][63];
    endfunction

    // Substitute for an unavailable position of the reference range
    function int substitute(int comp, luma_ctu record, fetch_request request, bit avail_left, bit avail_top,
                            bit in_left_column);
      int w;
      int h;
      w = 1 << request.log2w;
      h = 1 << request.log2h;
      if (!avail_left && !avail_top) begin
        return 512;
      end
      if (in_left_column) begin
        if (avail_left) begin
          return left_chroma(comp, request.y + h + 2 * request.bl - 1);
        end
        return above_chroma(comp, record, request.y, request.x);
      end
      if (avail_top) begin
        return above_chroma(comp, record, request.y, request.x + w + 4 * request.tr - 1);
      end
      return left_chroma(comp, request.y);
    endfunction

    function void put_sample(ref logic [159:0] data, ref logic [159:0] care, input int offset, input int value);
      if (value == UNKNOWN) begin
        data[offset +: 10] = 10'h0;
        care[offset +: 10] = 10'h0;
        unknown_checks++;
      end else begin
        data[offset +: 10] = value[9:0];
        care[offset +: 10] = 10'h3ff;
      end
    endfunction

    function bit same_block(fetch_request request);
      return block_active && request.x == block_x && request.y == block_y && request.log2w == block_log2w &&
             request.log2h == block_log2h && request.tr == block_tr && request.bl == block_bl;
    endfunction

    // Fetch accepted at an edge, answered LATENCY edges later
    function fetch_expect fetch(int edge_number, fetch_request request);
      fetch_expect response;
      luma_ctu record;
      int w;
      int h;
      bit avail_left;
      bit avail_top;
      logic [159:0] data;
      logic [159:0] care;

      response = new();
      response.accept_edge = edge_number;
      response.edge_due = edge_number + LATENCY;
      response.tag = request.tag;
      response.request = request;
      response.chroma_sequence = -1;
      data = '0;
      care = '1;

      if (request.op > OP_PARAMS) begin
        response.data = data;
        response.care = care;
        return response;
      end

      record = chroma_context(edge_number, response);
      if (record == null) begin
        response.data = data;
        response.care = '0;
        return response;
      end
      w = 1 << request.log2w;
      h = 1 << request.log2h;
      avail_left = !(record.ctu_x == 0 && request.x == 0);
      avail_top = !(record.top && request.y == 0);
      response.chroma_sequence = chroma_sequence;
      response.ctu_x = record.ctu_x;
      response.top = record.top;
      response.rlast = record.rlast;
      response.avail_left = avail_left;
      response.avail_top = avail_top;

      // the above row must have reached the CTU
      if (!record.top) begin
        int needed;
        needed = 32 * record.ctu_x + (record.rlast ? 31 : 63);
        if (row_in_use == null) begin
          error($sformatf("edge %0d: %s accepted with no above row", edge_number, response.what()));
        end else if (row_in_use.words_written <= needed) begin
          error($sformatf("edge %0d: %s accepted before ring word %0d of the above row was sent", edge_number,
                          response.what(), needed));
        end else if (edge_number <= row_in_use.sent_edge[needed] + needed % 32) begin
          // one word per cycle after the sender's last write-back
          error($sformatf("edge %0d: %s accepted before ring word %0d can have arrived (its CTU ended at edge %0d)",
                          edge_number, response.what(), needed, row_in_use.sent_edge[needed]));
        end
      end

      case (request.op)
        OP_TOP: begin
          if (request.index == 0) begin
            block_active = 1;
            block_x = request.x;
            block_y = request.y;
            block_log2w = request.log2w;
            block_log2h = request.log2h;
            block_tr = request.tr;
            block_bl = request.bl;
            next_top = 0;
            next_left = 0;
            block_broken = 0;
          end
          if (same_block(request) && request.index == next_top && next_left == 0 && !block_broken) begin
            next_top++;
          end else begin
            block_broken = 1;
          end
          for (int i = 0; i < 4; i++) begin
            int px;
            bit avail;
            int value [2];
            int ds;
            px = request.x + 4 * request.index + i;
            avail = avail_top && (px < request.x + w + 4 * request.tr);
            for (int comp = 0; comp < 2; comp++) begin
              value[comp] = avail ? above_chroma(comp, record, request.y, px) :
                            substitute(comp, record, request, avail_left, avail_top, 0);
              put_sample(data, care, 40 * comp + 10 * i, value[comp]);
            end
            ds = avail ? above_dsy(record, request.y, px) : 0;
            put_sample(data, care, 80 + 10 * i, ds);
            data[120 + i] = avail;
            if (!block_broken && px - request.x < 64) begin
              top_dsy[px - request.x] = ds;
              top_cb[px - request.x] = value[0];
              top_cr[px - request.x] = value[1];
            end
          end
        end

        OP_LEFT: begin
          int y_grid;
          int segments;
          y_grid = request.y & ~3;
          segments = (request.y + 2 * h - y_grid + 3) / 4;
          if (same_block(request) && next_top == w / 2 && request.index == next_left && !block_broken) begin
            next_left++;
            if (next_left == segments) begin
              last_left_edge = edge_number;
            end
          end else begin
            block_broken = 1;
          end
          for (int i = 0; i < 4; i++) begin
            int py;
            bit avail;
            int value [2];
            int ds;
            py = y_grid + 4 * request.index + i;
            if (py < request.y || py > request.y + 2 * h - 1) begin
              continue;
            end
            avail = avail_left && (py < request.y + h + 2 * request.bl);
            for (int comp = 0; comp < 2; comp++) begin
              value[comp] = avail ? left_chroma(comp, py) :
                            substitute(comp, record, request, avail_left, avail_top, 1);
              put_sample(data, care, 40 * comp + 10 * i, value[comp]);
            end
            ds = avail ? left_dsy_at(record, request.x, py) : 0;
            put_sample(data, care, 80 + 10 * i, ds);
            data[120 + i] = avail;
            if (!block_broken) begin
              left_dsy[py - request.y] = ds;
              left_cb[py - request.y] = value[0];
              left_cr[py - request.y] = value[1];
            end
          end
        end

        OP_CORNER: begin
          bit avail;
          avail = avail_left && avail_top;
          for (int comp = 0; comp < 2; comp++) begin
            int value;
            if (avail) begin
              value = (request.y == 0) ? above_chroma(comp, record, 0, request.x - 1) :
                      corner[comp][request.x / 4];
            end else if (!avail_left && !avail_top) begin
              value = 512;
            end else if (avail_left) begin
              value = left_chroma(comp, request.y);
            end else begin
              value = above_chroma(comp, record, request.y, request.x);
            end
            put_sample(data, care, 10 * comp, value);
          end
          data[20] = avail;
        end

        OP_LUMA: begin
          int grid_x;
          int grid_y;
          grid_x = request.x / 4 + request.index % (w / 4);
          grid_y = request.y / 4 + request.index / (w / 4);
          for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 4; i++) begin
              int row;
              int col;
              row = 4 * grid_y + j;
              col = 4 * grid_x + i;
              put_sample(data, care, 10 * (4 * j + i), (row < 64 && col < 64) ? record.dsy[row][col] : UNKNOWN);
            end
          end
        end

        OP_PARAMS: begin
          int y_grid;
          int segments;
          int dm;
          bit valid;
          y_grid = request.y & ~3;
          segments = (request.y + 2 * h - y_grid + 3) / 4;
          dm = record.mode[(2 * request.y + h) >> 2][(2 * request.x + w) >> 2];
          if (dm == UNKNOWN) begin
            care[7:0] = 8'h0;
            unknown_checks++;
          end else begin
            data[7:0] = dm[7:0];
          end
          valid = same_block(request) && !block_broken && next_top == w / 2 && next_left == segments &&
                  edge_number - last_left_edge >= PARAMS_GAP;
          if (valid) begin
            logic [149:0] sets;
            bit known;
            sets = cclm_all(request, avail_left, avail_top, known);
            data[157:8] = sets;
            if (!known) begin
              care[157:8] = '0;
              unknown_checks++;
            end
            data[159] = 1'b1;
          end
        end

        default: begin
        end
      endcase

      response.data = data;
      response.care = care;
      return response;
    endfunction

    // CCLM sets of the current block for LT, L and T
    function logic [149:0] cclm_all(fetch_request request, bit avail_left, bit avail_top, output bit known);
      logic [149:0] sets;
      int w;
      int h;
      w = 1 << request.log2w;
      h = 1 << request.log2h;
      known = 1;
      for (int m = 0; m < 3; m++) begin
        int num_top;
        int num_left;
        int n4;
        int count;
        int luma [4];
        int cb [4];
        int cr [4];
        case (m)
          0: begin
            num_top = avail_top ? w : 0;
            num_left = avail_left ? h : 0;
          end
          1: begin
            num_top = 0;
            num_left = avail_left ? h + min_int(2 * request.bl, w) : 0;
          end
          default: begin
            num_top = avail_top ? w + min_int(4 * request.tr, h) : 0;
            num_left = 0;
          end
        endcase
        n4 = (m == 0 && avail_top && avail_left) ? 0 : 1;
        count = 0;
        luma = '{0, 0, 0, 0};
        cb = '{0, 0, 0, 0};
        cr = '{0, 0, 0, 0};

        // left picks first, then top picks
        for (int side = 0; side < 2; side++) begin
          int num;
          int picks;
          int start;
          int step;
          num = (side == 0) ? num_left : num_top;
          if (num == 0) begin
            continue;
          end
          picks = min_int(num, 2 << n4);
          start = num >> (2 + n4);
          step = max_int(1, num >> (1 + n4));
          for (int p = 0; p < picks; p++) begin
            int pos;
            pos = start + p * step;
            if (count < 4) begin
              luma[count] = (side == 0) ? left_dsy[pos] : top_dsy[pos];
              cb[count] = (side == 0) ? left_cb[pos] : top_cb[pos];
              cr[count] = (side == 0) ? left_cr[pos] : top_cr[pos];
              if (luma[count] == UNKNOWN || cb[count] == UNKNOWN || cr[count] == UNKNOWN) begin
                known = 0;
              end
            end
            count++;
          end
        end
        if (count != 0 && count != 2 && count != 4) begin
          error($sformatf("model: %0d CCLM picks for mode %0d", count, m));
          known = 0;
        end
        sets[50 * m +: 50] = cclm_sets(count, luma, cb, cr);
      end
      return sets;
    endfunction

    // Write-back beat, applied after the fetches of the same edge
    function void write_back(int edge_number, logic [39:0] data, logic [14:0] header, output bit ctu_ended,
                             output bit send_ring);
      int comp;
      int edge_kind;
      int group;
      bit half_enable;
      int half;
      int line;
      bit last;

      comp = header[0];
      edge_kind = header[1];
      group = header[5:2];
      half_enable = header[6];
      half = header[7];
      line = header[13:8];
      last = header[14];
      ctu_ended = 0;
      send_ring = 0;

      if (edge_kind == 0) begin
        // bottom row
        if (group < 15 && row_copy_this_ctu[comp][group] && row_copy_this_ctu[comp][group + 1] &&
            row_copy_row[comp][group] == row_copy_row[comp][group + 1]) begin
          corner[comp][group + 1] = row_copy_value[comp][group];
        end
        for (int i = 0; i < 4; i++) begin
          if (!half_enable || (i / 2) == half) begin
            row_value[comp][4 * group + i] = data[10 * i +: 10];
            row_line[comp][4 * group + i] = line;
          end
        end
        if (!half_enable || half == 1) begin
          row_copy_value[comp][group] = data[39:30];
          row_copy_row[comp][group] = line;
          row_copy_this_ctu[comp][group] = 1;
        end
      end else begin
        // right column, odd rows in increasing order
        for (int i = 0; i < 4; i++) begin
          int row;
          if (half_enable && (i / 2) != half) begin
            continue;
          end
          row = 4 * group + i;
          if (row % 2 == 1) begin
            corner[comp][((column_copy_column[comp][row / 2] + 1) / 4) % 16] = column_copy_value[comp][row / 2];
            column_copy_value[comp][row / 2] = data[10 * i +: 10];
            column_copy_column[comp][row / 2] = line;
          end
          column_value[comp][row] = data[10 * i +: 10];
          column_line[comp][row] = line;
        end
      end

      // end of the chroma CTU
      if (last) begin
        ctu_ended = 1;
        if (luma_records.exists(chroma_sequence)) begin
          send_ring = luma_records[chroma_sequence].full_height;
        end else begin
          error($sformatf("edge %0d: last write-back of chroma CTU %0d before its luma", edge_number,
                          chroma_sequence));
        end
      end
    endfunction

    // Ring words of the ended CTU, then advance the chroma side
    function void end_chroma_ctu(output int ctu_x, output int word_cb [64], output int word_cr [64],
                                 output int word_dsyr [64]);
      luma_ctu record;
      record = luma_records.exists(chroma_sequence) ? luma_records[chroma_sequence] : null;
      ctu_x = (record != null) ? record.ctu_x : 0;
      for (int col = 0; col < 64; col++) begin
        word_cb[col] = row_value[0][col];
        word_cr[col] = row_value[1][col];
        word_dsyr[col] = (record != null) ? record.dsyr[col] : UNKNOWN;
      end
      chroma_sequence++;
      block_active = 0;
      for (int comp = 0; comp < 2; comp++) begin
        for (int group = 0; group < 16; group++) begin
          row_copy_this_ctu[comp][group] = 0;
        end
      end
    endfunction

    function int chroma_ended_count();
      return chroma_sequence;
    endfunction

  endclass

endpackage
