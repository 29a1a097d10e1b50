module txr_requant #(
  parameter int REQ_LANES = 4
) (
  input  logic                  clk,
  input  logic                  clk_en,
  input  logic                  rst,
  output logic                  busy,

  output logic                  qp_req_valid,
  input  logic                  qp_req_ready,
  output logic [1:0]            qp_req_program,
  input  logic                  qp_valid,
  input  logic [5:0]            qp_value,

  output logic                  rr_valid,
  input  logic                  rr_ready,
  output logic                  rr_buf,
  output logic [8:0]            rr_group,
  input  logic [255:0]          rr_rdata,
  input  logic                  rr_rdata_valid,

  output logic                  rw_valid,
  input  logic                  rw_ready,
  output logic                  rw_buf,
  output logic [8:0]            rw_group,
  output logic [255:0]          rw_data,

  output logic                  rq_nz_valid,
  output logic                  rq_nz_buf,
  output logic [8:0]            rq_nz_group,
  output logic                  rq_nz_value,
  output logic                  rq_qp_valid,
  output logic                  rq_qp_buf,
  output logic [5:0]            rq_qp_value,
  output logic                  rq_done_valid,
  output logic                  rq_done_buf,
  output logic [6:0]            rq_done_cells,

  input  logic [1:0]            buf_free,
  input  logic [1:0][6:0]       dec_done,
  input  logic [1:0][6:0]       rq_done,
  input  logic [1:0][84:0]      side_split,
  input  logic [1:0][84:0]      side_cu_node,
  input  logic [1:0][255:0][1:0] side_scan_luma,
  input  logic [1:0][63:0][1:0] side_scan_chroma,
  input  logic [1:0][63:0][5:0] side_qp_in,
  input  logic [1:0][63:0]      side_intra,
  input  logic [1:0][63:0]      side_bypass,
  input  logic [1:0][63:0]      side_keep,
  input  logic [1:0][383:0]     side_nz,
  input  logic [1:0][1:0]       side_program,
  input  logic [1:0]            side_sdh,
  input  logic [1:0][5:0]       side_cb_offset,
  input  logic [1:0][5:0]       side_cr_offset
);

  localparam int SLICES = 16 / REQ_LANES;
  localparam int SLICE_BITS = SLICES > 4 ? 3 : SLICES > 2 ? 2 : 1;

  // chroma QP for 4:2:0
  function automatic logic [5:0] chroma_qp(input logic [5:0] luma, input logic [5:0] offset);
    logic signed [7:0] sum;
    logic [5:0]        index;
    sum = $signed({2'b00, luma}) + $signed({{2{offset[5]}}, offset});
    if (sum < 8'sd0) begin
      index = 6'd0;
    end else if (sum > 8'sd57) begin
      index = 6'd57;
    end else begin
      index = sum[5:0];
    end
    if (index < 6'd30) begin
      return index;
    end
    if (index > 6'd42) begin
      return index - 6'd6;
    end
    case (index)
      6'd30: return 6'd29;
      6'd31: return 6'd30;
      6'd32: return 6'd31;
      6'd33: return 6'd32;
      6'd34: return 6'd33;
      6'd35: return 6'd33;
      6'd36: return 6'd34;
      6'd37: return 6'd34;
      6'd38: return 6'd35;
      6'd39: return 6'd35;
      6'd40: return 6'd36;
      6'd41: return 6'd36;
      default: return 6'd37;
    endcase
  endfunction

  // raster level at scan position k (0 diagonal, 1 horizontal, 2 vertical)
  function automatic logic [3:0] raster_index(input logic [1:0] scan_index, input int k);
    logic [63:0] diagonal;
    logic [63:0] vertical;
    diagonal = 64'hFBE7_AD36_9C25_8140;
    vertical = 64'hFB73_EA62_D951_C840;
    case (scan_index)
      2'd1: return 4'(k);
      2'd2: return vertical[4 * k +: 4];
      default: return diagonal[4 * k +: 4];
    endcase
  endfunction

  typedef enum logic [3:0] {
    WAIT_CTB,
    ASK_QP,
    WAIT_QP,
    MAP_QP,
    FIND_CU,
    LOAD_CU,
    RUN_CU,
    DRAIN_CU,
    END_CTB
  } state_t;

  state_t state;
  state_t state_next;

  logic             current;
  logic             port_buf;
  logic [2:0][5:0]  qp_out;
  logic [6:0]       cursor;
  logic [2:0]       cu_x8;
  logic [2:0]       cu_y8;
  logic [1:0]       cu_shift;
  logic [6:0]       cu_end;
  logic [2:0][5:0]  cu_qp;
  logic             cu_intra;
  logic             cu_bypass;
  logic             cu_keep;
  logic [1:0]       cu_first;
  logic             cu_issued;
  logic [383:0]     todo;

  logic [3:0]       in_flight;
  logic             walker_done;
  logic             pipe_empty;

  // tree lookup at the cursor
  logic [2:0]       find_x8;
  logic [2:0]       find_y8;
  logic [3:0][6:0]  find_node;
  logic             find_cu;
  logic [1:0]       find_cu_level;
  logic [1:0]       find_leaf_level;

  assign find_x8 = {cursor[4], cursor[2], cursor[0]};
  assign find_y8 = {cursor[5], cursor[3], cursor[1]};
  assign find_node[0] = 7'd0;
  assign find_node[1] = 7'd1 + 7'({find_y8[2], find_x8[2]});
  assign find_node[2] = 7'd5 + 7'({find_y8[2:1], find_x8[2:1]});
  assign find_node[3] = 7'd21 + 7'({find_y8, find_x8});

  always_comb begin
    find_cu = 1'b0;
    find_cu_level = 2'd3;
    find_leaf_level = 2'd3;
    for (int l = 3; l >= 0; l--) begin
      if (side_cu_node[current][find_node[l]]) begin
        find_cu = 1'b1;
        find_cu_level = 2'(l);
      end
      if (!side_split[current][find_node[l]]) begin
        find_leaf_level = 2'(l);
      end
    end
  end

  // region of the current coding unit
  logic [15:0] luma_column;
  logic [15:0] luma_row;
  logic [7:0]  chroma_column;
  logic [7:0]  chroma_row;
  logic [383:0] region;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      chroma_column[i] = (3'(i) >> cu_shift) == (cu_x8 >> cu_shift);
      chroma_row[i] = (3'(i) >> cu_shift) == (cu_y8 >> cu_shift);
    end
    for (int i = 0; i < 16; i++) begin
      luma_column[i] = chroma_column[i / 2];
      luma_row[i] = chroma_row[i / 2];
    end
    for (int i = 0; i < 256; i++) begin
      region[i] = luma_column[i % 16] && luma_row[i / 16];
    end
    for (int i = 0; i < 64; i++) begin
      region[256 + i] = chroma_column[i % 8] && chroma_row[i / 8];
      region[320 + i] = chroma_column[i % 8] && chroma_row[i / 8];
    end
  end

  logic [383:0] cu_nz;
  logic         cu_zero;
  logic [5:0]   find_cell_index;

  assign cu_nz = side_nz[current] & region;
  assign cu_zero = cu_nz == '0;
  assign find_cell_index = {find_y8, find_x8};

  // next coded group of the coding unit
  logic [23:0]  word_any;
  logic [4:0]   pick_word;
  logic [15:0]  pick_bits;
  logic [3:0]   pick_bit;
  logic [8:0]   pick_index;
  logic         pick_more;
  logic [1:0]   pick_component;

  always_comb begin
    for (int w = 0; w < 24; w++) begin
      word_any[w] = todo[16 * w +: 16] != 16'd0;
    end
    pick_word = 5'd0;
    for (int w = 23; w >= 0; w--) begin
      if (word_any[w]) begin
        pick_word = 5'(w);
      end
    end
    pick_bits = todo[16 * pick_word +: 16];
    pick_bit = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (pick_bits[k]) begin
        pick_bit = 4'(k);
      end
    end
  end

  assign pick_index = {pick_word, pick_bit};
  assign pick_more = (word_any & (word_any - 24'd1)) != 24'd0 || (pick_bits & (pick_bits - 16'd1)) != 16'd0;
  assign pick_component = !pick_index[8] ? 2'd0 : pick_index[6] ? 2'd2 : 2'd1;

  logic       pick_valid;
  logic       pick_take;
  logic       pick_load;
  logic [8:0] pick_group;
  logic [5:0] pick_qi;
  logic [5:0] pick_qo;
  logic       pick_intra;
  logic       pick_hide;
  logic       pick_track;
  logic       pick_last;
  logic [6:0] pick_end;

  assign pick_load = state == RUN_CU && todo != '0 && (!pick_valid || pick_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (pick_load) begin
      pick_valid <= 1'b1;
    end else if (pick_take) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_group <= pick_index;
      pick_qi <= cu_qp[pick_component];
      pick_qo <= qp_out[pick_component];
      pick_intra <= cu_intra;
      pick_hide <= side_sdh[current];
      pick_track <= cu_keep && pick_component == cu_first;
      pick_last <= !cu_keep && !pick_more;
      pick_end <= cu_end;
    end
  end

  // transform unit of the picked group
  logic [3:0]      lookup_x4;
  logic [3:0]      lookup_y4;
  logic [3:0][6:0] lookup_node;
  logic [2:0]      lookup_level;
  logic [2:0]      lookup_size;
  logic [7:0]      lookup_corner;
  logic [1:0]      lookup_scan;
  logic [8:0]      lookup_key;
  logic            lookup_chroma;

  assign lookup_chroma = pick_group[8];
  assign lookup_x4 = lookup_chroma ? {pick_group[2:0], 1'b0} : pick_group[3:0];
  assign lookup_y4 = lookup_chroma ? {pick_group[5:3], 1'b0} : pick_group[7:4];
  assign lookup_node[0] = 7'd0;
  assign lookup_node[1] = 7'd1 + 7'({lookup_y4[3], lookup_x4[3]});
  assign lookup_node[2] = 7'd5 + 7'({lookup_y4[3:2], lookup_x4[3:2]});
  assign lookup_node[3] = 7'd21 + 7'({lookup_y4[3:1], lookup_x4[3:1]});

  always_comb begin
    lookup_level = 3'd4;
    for (int l = 3; l >= 0; l--) begin
      if (!side_split[current][lookup_node[l]]) begin
        lookup_level = 3'(l);
      end
    end
    lookup_corner = {lookup_y4 & ~4'(4'hF >> lookup_level), lookup_x4 & ~4'(4'hF >> lookup_level)};
    if (lookup_chroma) begin
      lookup_size = lookup_level == 3'd4 ? 3'd2 : 3'd5 - lookup_level;
      lookup_scan = lookup_size == 3'd2 ? side_scan_chroma[current][pick_group[5:0]] : 2'd0;
    end else begin
      lookup_size = 3'd6 - lookup_level;
      lookup_scan = side_scan_luma[current][lookup_corner];
    end
    case (lookup_scan)
      2'd1: lookup_key = {1'b0, lookup_y4, lookup_x4};
      2'd2: lookup_key = {1'b0, lookup_x4, lookup_y4};
      default: lookup_key = {5'(lookup_x4) + 5'(lookup_y4), lookup_x4};
    endcase
  end

  logic       next_valid;
  logic       next_take;
  logic [8:0] next_group;
  logic [5:0] next_qi;
  logic [5:0] next_qo;
  logic [2:0] next_size;
  logic       next_intra;
  logic       next_hide;
  logic [1:0] next_scan;
  logic       next_track;
  logic [8:0] next_key;
  logic       next_last;
  logic [6:0] next_end;
  logic [SLICE_BITS-1:0] slot_wait;

  // the pick moves only into an empty next stage, so the read grant stays off the group search
  // and reads still leave every SLICES cycles
  assign pick_take = pick_valid && !next_valid;
  assign rr_valid = next_valid && slot_wait == '0;
  assign rr_buf = port_buf;
  assign rr_group = next_group;
  assign next_take = rr_valid && rr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      slot_wait <= '0;
    end else begin
      if (pick_take) begin
        next_valid <= 1'b1;
      end else if (next_take) begin
        next_valid <= 1'b0;
      end
      if (next_take) begin
        slot_wait <= SLICE_BITS'(SLICES - 1);
      end else if (slot_wait != '0) begin
        slot_wait <= slot_wait - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      next_group <= pick_group;
      next_qi <= pick_qi;
      next_qo <= pick_qo;
      next_size <= lookup_size;
      next_intra <= pick_intra;
      next_hide <= pick_hide;
      next_scan <= lookup_scan;
      next_track <= pick_track;
      next_key <= lookup_key;
      next_last <= pick_last;
      next_end <= pick_end;
    end
  end

  // read in flight and step sizes
  typedef struct packed {
    logic [8:0] group;
    logic       hide;
    logic [1:0] scan;
    logic       last;
    logic [6:0] end_cell;
  } tag_t;

  typedef struct packed {
    logic [6:0]  level_scale;
    logic [2:0]  right_shift;
    logic [2:0]  left_shift;
    logic [14:0] quant_scale;
    logic [4:0]  qbits;
    logic [25:0] offset;
  } step_t;

  tag_t       read1_tag;
  logic       read1_track;
  logic [8:0] read1_key;
  logic [5:0] read1_qi;
  logic [5:0] read1_qo;
  logic [2:0] read1_size;
  logic       read1_intra;
  tag_t       read2_tag;
  logic       read2_track;
  logic [8:0] read2_key;
  step_t      read2_step;
  step_t      step;

  always_ff @(posedge clk) begin
    read1_tag <= '{group: next_group, hide: next_hide, scan: next_scan, last: next_last, end_cell: next_end};
    read1_track <= next_track;
    read1_key <= next_key;
    read1_qi <= next_qi;
    read1_qo <= next_qo;
    read1_size <= next_size;
    read1_intra <= next_intra;
    read2_tag <= read1_tag;
    read2_track <= read1_track;
    read2_key <= read1_key;
    read2_step <= step;
  end

  always_comb begin
    logic [3:0]        period_in;
    logic [2:0]        rest_in;
    logic [3:0]        period_out;
    logic [2:0]        rest_out;
    logic signed [4:0] shift;
    period_in = 4'(read1_qi / 6'd6);
    rest_in = 3'(read1_qi % 6'd6);
    period_out = 4'(read1_qo / 6'd6);
    rest_out = 3'(read1_qo % 6'd6);
    shift = $signed({1'b0, period_in}) + 5'sd1 - $signed({2'b00, read1_size});
    case (rest_in)
      3'd0: step.level_scale = 7'd40;
      3'd1: step.level_scale = 7'd45;
      3'd2: step.level_scale = 7'd51;
      3'd3: step.level_scale = 7'd57;
      3'd4: step.level_scale = 7'd64;
      default: step.level_scale = 7'd72;
    endcase
    case (rest_out)
      3'd0: step.quant_scale = 15'd26214;
      3'd1: step.quant_scale = 15'd23302;
      3'd2: step.quant_scale = 15'd20560;
      3'd3: step.quant_scale = 15'd18396;
      3'd4: step.quant_scale = 15'd16384;
      default: step.quant_scale = 15'd14564;
    endcase
    step.right_shift = shift < 5'sd0 ? 3'(-shift) : 3'd0;
    step.left_shift = shift > 5'sd0 ? 3'(shift) : 3'd0;
    step.qbits = 5'd21 + 5'(period_out) - 5'(read1_size);
    step.offset = (read1_intra ? 26'd171 : 26'd85) << (step.qbits - 5'd9);
  end

  // group register and slices
  logic                  slice_active;
  logic [SLICE_BITS-1:0] slice;
  logic [255:0]          levels;
  tag_t                  levels_tag;
  logic                  levels_track;
  logic [8:0]            levels_key;
  step_t                 levels_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_active <= 1'b0;
      slice <= '0;
    end else if (rr_rdata_valid) begin
      slice_active <= 1'b1;
      slice <= '0;
    end else if (slice_active) begin
      slice_active <= slice != SLICE_BITS'(SLICES - 1);
      slice <= slice + 1'b1;
    end
  end

  // the group shifts down by one slice a cycle, so every lane reads a fixed place
  always_ff @(posedge clk) begin
    if (rr_rdata_valid) begin
      levels <= rr_rdata;
    end else if (slice_active) begin
      levels <= levels >> (16 * REQ_LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (rr_rdata_valid) begin
      levels_tag <= read2_tag;
      levels_track <= read2_track;
      levels_key <= read2_key;
      levels_step <= read2_step;
    end
  end

  // last input level of the first coded block of a kept coding unit
  logic       record_valid;
  logic [8:0] record_group;
  logic [3:0] record_index;
  logic       record_negative;
  logic [8:0] record_key;
  logic [15:0] input_coded;
  logic [15:0] input_ordered;
  logic [3:0]  input_last;
  logic [3:0]  input_index;
  logic        record_load;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      input_coded[j] = levels[16 * j +: 16] != 16'd0;
    end
    for (int k = 0; k < 16; k++) begin
      input_ordered[k] = input_coded[raster_index(levels_tag.scan, k)];
    end
    input_last = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (input_ordered[k]) begin
        input_last = 4'(k);
      end
    end
    input_index = raster_index(levels_tag.scan, 32'(input_last));
  end

  assign record_load = slice_active && slice == '0 && levels_track && input_coded != 16'd0
                    && (!record_valid || levels_key > record_key);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (state == LOAD_CU) begin
      record_valid <= 1'b0;
    end else if (record_load) begin
      record_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      record_group <= levels_tag.group;
      record_index <= input_index;
      record_negative <= levels[16 * input_index + 15];
      record_key <= levels_key;
    end
  end

  // lanes
  logic                  stage1_valid;
  logic [SLICE_BITS-1:0] stage1_slice;
  tag_t                  stage1_tag;
  logic [14:0]           stage1_quant_scale;
  logic [4:0]            stage1_qbits;
  logic [25:0]           stage1_offset;
  logic                  stage2_valid;
  logic [SLICE_BITS-1:0] stage2_slice;
  tag_t                  stage2_tag;
  logic [4:0]            stage2_qbits;
  logic [25:0]           stage2_offset;
  logic [26:0]           stage2_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= slice_active;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slice <= slice;
    stage1_tag <= levels_tag;
    stage1_quant_scale <= levels_step.quant_scale;
    stage1_qbits <= levels_step.qbits;
    stage1_offset <= levels_step.offset;
    stage2_slice <= stage1_slice;
    stage2_tag <= stage1_tag;
    stage2_qbits <= stage1_qbits;
    stage2_offset <= stage1_offset;
    stage2_limit <= 27'((28'd1 << stage1_qbits) - 28'(stage1_offset));
  end

  logic [REQ_LANES-1:0][13:0] lane_magnitude;
  logic [REQ_LANES-1:0]       lane_negative;
  logic [REQ_LANES-1:0][26:0] lane_gain;
  logic [REQ_LANES-1:0]       lane_up;

  for (genvar i = 0; i < REQ_LANES; i++) begin : g_lane
    txr_rq_lane u_lane (
      .clk         (clk),
      .level       (levels[16 * i +: 16]),
      .level_scale (levels_step.level_scale),
      .right_shift (levels_step.right_shift),
      .left_shift  (levels_step.left_shift),
      .quant_scale (stage1_quant_scale),
      .qbits       (stage2_qbits),
      .offset      (stage2_offset),
      .limit       (stage2_limit),
      .magnitude   (lane_magnitude[i]),
      .negative    (lane_negative[i]),
      .gain        (lane_gain[i]),
      .up          (lane_up[i])
    );
  end

  logic              group_full;
  tag_t              group_tag;
  logic [15:0][13:0] group_magnitude;
  logic [15:0]       group_negative;
  logic [15:0][26:0] group_gain;
  logic [15:0]       group_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_full <= 1'b0;
    end else begin
      group_full <= stage2_valid && stage2_slice == SLICE_BITS'(SLICES - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      group_tag <= stage2_tag;
    end
    for (int j = 0; j < 16; j++) begin
      if (stage2_valid && stage2_slice == SLICE_BITS'(j / REQ_LANES)) begin
        group_magnitude[j] <= lane_magnitude[j % REQ_LANES];
        group_negative[j] <= lane_negative[j % REQ_LANES];
        group_gain[j] <= lane_gain[j % REQ_LANES];
        group_up[j] <= lane_up[j % REQ_LANES];
      end
    end
  end

  // sign hiding
  logic         hide_valid;
  logic [16:0]  hide_tag;
  logic         hide_coded;
  logic [255:0] hide_data;

  txr_rq_hide #(
    .TAG_BITS (17),
    .SPACING  (SLICES)
  ) u_hide (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (group_full),
    .in_tag    ({group_tag.group, group_tag.last, group_tag.end_cell}),
    .enable    (group_tag.hide),
    .scan      (group_tag.scan),
    .magnitude (group_magnitude),
    .negative  (group_negative),
    .gain      (group_gain),
    .up        (group_up),
    .out_valid (hide_valid),
    .out_tag   (hide_tag),
    .out_coded (hide_coded),
    .out_data  (hide_data)
  );

  // write back
  logic         write_valid;
  logic [8:0]   write_group;
  logic         write_coded;
  logic         write_last;
  logic [6:0]   write_end;
  logic [255:0] write_data;
  logic         keep_load;
  logic         write_done;

  assign keep_load = state == DRAIN_CU && pipe_empty && cu_keep && record_valid && cu_zero;
  assign write_done = write_valid && rw_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (hide_valid || keep_load) begin
      write_valid <= 1'b1;
    end else if (write_done) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hide_valid) begin
      write_group <= hide_tag[16:8];
      write_last <= hide_tag[7];
      write_end <= hide_tag[6:0];
      write_coded <= hide_coded;
      write_data <= hide_data;
    end else if (keep_load) begin
      write_group <= record_group;
      write_last <= 1'b1;
      write_end <= cu_end;
      write_coded <= 1'b1;
      write_data <= 256'(record_negative ? 16'hFFFF : 16'h0001) << (16 * record_index);
    end
  end

  assign rw_valid = write_valid;
  assign rw_buf = port_buf;
  assign rw_group = write_group;
  assign rw_data = write_data;

  assign rq_nz_valid = write_done;
  assign rq_nz_buf = port_buf;
  assign rq_nz_group = write_group;
  assign rq_nz_value = write_coded;

  // groups between the read request and the write
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(next_take) - 4'(hide_valid);
    end
  end

  assign pipe_empty = in_flight == '0 && !write_valid && !pick_valid && !next_valid;

  // progress
  assign walker_done = (state == DRAIN_CU && pipe_empty && !keep_load) || (state == END_CTB && pipe_empty);
  assign rq_done_valid = walker_done || (write_done && write_last);
  assign rq_done_buf = port_buf;
  assign rq_done_cells = walker_done ? (state == END_CTB ? 7'd64 : cu_end) : write_end;

  assign rq_qp_valid = state == WAIT_QP && qp_valid;
  assign rq_qp_buf = port_buf;
  assign rq_qp_value = qp_value;

  assign qp_req_valid = state == ASK_QP && clk_en;
  assign qp_req_program = side_program[current];

  // the other buffer is released while free or once restarted, which clears its rq_done,
  // because buf_free alone can rise and fall while this region has no clock
  logic other_released;

  assign other_released = buf_free[!current] || rq_done[!current] != 7'd64;

  // walk
  always_comb begin
    state_next = state;
    case (state)
      WAIT_CTB: begin
        if (!buf_free[current] && other_released) begin
          state_next = ASK_QP;
        end
      end
      ASK_QP: begin
        if (qp_req_ready && clk_en) begin
          state_next = WAIT_QP;
        end
      end
      WAIT_QP: begin
        if (qp_valid) begin
          state_next = MAP_QP;
        end
      end
      MAP_QP: begin
        state_next = FIND_CU;
      end
      FIND_CU: begin
        if (cursor[6]) begin
          state_next = END_CTB;
        end else if (dec_done[current] > cursor && find_cu) begin
          state_next = LOAD_CU;
        end
      end
      LOAD_CU: begin
        if (dec_done[current] >= cu_end) begin
          state_next = RUN_CU;
        end
      end
      RUN_CU: begin
        if (todo == '0) begin
          state_next = cu_keep || !cu_issued ? DRAIN_CU : FIND_CU;
        end
      end
      DRAIN_CU: begin
        if (pipe_empty) begin
          state_next = FIND_CU;
        end
      end
      END_CTB: begin
        if (pipe_empty) begin
          state_next = WAIT_CTB;
        end
      end
      default: begin
        state_next = WAIT_CTB;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_CTB;
      current <= 1'b0;
      cursor <= '0;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      busy <= !(state_next == WAIT_CTB || (state_next == FIND_CU && !cursor[6] && dec_done[current] <= cursor)
                || (state_next == LOAD_CU && dec_done[current] < cu_end)) || !pipe_empty;
      if (state == MAP_QP) begin
        cursor <= '0;
      end
      if (state == FIND_CU && !cursor[6] && dec_done[current] > cursor) begin
        if (find_cu) begin
          cursor <= cursor + (7'd1 << (2 * (3 - find_cu_level)));
        end else begin
          cursor <= cursor + (7'd1 << (2 * (3 - find_leaf_level)));
        end
      end
      if (state == END_CTB && pipe_empty) begin
        current <= !current;
      end
    end
  end

  // the CU buffer ports take their own copy of the buffer select, because current also drives
  // every side-bus mux and its fan-out delay would reach the buffer's grants
  always_ff @(posedge clk) begin
    if (rst) begin
      port_buf <= 1'b0;
    end else if (state == END_CTB && pipe_empty) begin
      port_buf <= !port_buf;
    end
  end

  // output QP of the coding tree block
  always_ff @(posedge clk) begin
    if (state == WAIT_QP && qp_valid) begin
      qp_out[0] <= qp_value;
    end
    if (state == MAP_QP) begin
      qp_out[1] <= chroma_qp(qp_out[0], side_cb_offset[current]);
      qp_out[2] <= chroma_qp(qp_out[0], side_cr_offset[current]);
    end
  end

  // coding unit
  always_ff @(posedge clk) begin
    if (state == FIND_CU) begin
      cu_x8 <= find_x8;
      cu_y8 <= find_y8;
      cu_shift <= 2'd3 - find_cu_level;
      cu_end <= cursor + (7'd1 << (2 * (3 - find_cu_level)));
      cu_qp[0] <= side_qp_in[current][find_cell_index];
      cu_intra <= side_intra[current][find_cell_index];
      cu_bypass <= side_bypass[current][find_cell_index];
      cu_keep <= side_keep[current][find_cell_index];
    end
    if (state == LOAD_CU) begin
      cu_qp[1] <= chroma_qp(cu_qp[0], side_cb_offset[current]);
      cu_qp[2] <= chroma_qp(cu_qp[0], side_cr_offset[current]);
      if (cu_nz[255:0] != '0) begin
        cu_first <= 2'd0;
      end else if (cu_nz[319:256] != '0) begin
        cu_first <= 2'd1;
      end else begin
        cu_first <= 2'd2;
      end
    end
  end

  // groups to requantize, leaving bypass and unchanged QP as decoded
  logic [2:0] copy;

  always_comb begin
    copy[0] = cu_bypass || cu_qp[0] == qp_out[0];
    copy[1] = cu_bypass || chroma_qp(cu_qp[0], side_cb_offset[current]) == qp_out[1];
    copy[2] = cu_bypass || chroma_qp(cu_qp[0], side_cr_offset[current]) == qp_out[2];
  end

  always_ff @(posedge clk) begin
    if (state == LOAD_CU) begin
      todo <= cu_nz & ~{{64{copy[2]}}, {64{copy[1]}}, {256{copy[0]}}};
      cu_issued <= 1'b0;
    end
    if (pick_load) begin
      todo[pick_index] <= 1'b0;
      cu_issued <= 1'b1;
    end
  end

endmodule
