// West-edge loader that prunes, numbers and deals the survivors of each list.
module nms_loader
  import nms_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ready_rst_n,
  input  logic                          reset_active,
  input  logic                          scan_en,

  // Box stream
  input  logic [BOX_BITS+SCORE_BITS-1:0] s_axis_tdata,
  input  logic                          s_axis_tvalid,
  input  logic                          s_axis_tlast,
  output logic                          s_axis_tready,

  // Configuration copy
  input  logic [SCORE_BITS-1:0]         core_thr,
  input  logic [7:0]                    core_k,
  input  logic [RANK_BITS-1:0]          core_limit,
  input  logic                          core_cfg_valid,

  input  logic                          list_done,
  output logic                          busy,

  // Bank writes and returned buffer entries
  output logic                          write_valid,
  output logic [TILE_BITS-1:0]          write_tile,
  output logic [SLOT_BITS-1:0]          write_slot,
  output logic                          write_half,
  output logic [BOX_BITS-1:0]           write_box,
  output logic [SCORE_BITS-1:0]         write_score,
  input  logic [2*NUM_TILES-1:0]        bank_freed,

  // Finished list
  output logic                          list_ready,
  output logic [SLOT_BITS:0]            list_slot,
  output logic [TILE_BITS-1:0]          list_tile,
  output logic                          list_half,
  output logic [TAG_BITS-1:0]           list_tag,
  output logic                          list_overflow,
  output logic [SCORE_BITS-1:0]         list_thr,
  output logic [7:0]                    list_k,
  output logic [RANK_BITS-1:0]          list_limit,
  output logic                          rank0_valid,
  output logic [SCORE_BITS-1:0]         rank0_score,
  output logic [TILE_BITS-1:0]          rank0_tile,
  output logic [SLOT_BITS-1:0]          rank0_slot,
  output logic [BOX_BITS-1:0]           rank0_box
);

  logic                    ready_q;
  logic                    busy_q;
  logic                    accept;
  logic                    list_open;

  logic                    beat_valid;
  logic                    beat_last;
  logic                    beat_survives;
  logic [SCORE_BITS-1:0]   arriving_score;
  logic                    survives_open;
  logic                    survives_first;
  logic [BOX_BITS-1:0]     beat_box;
  logic [SCORE_BITS-1:0]   beat_score;

  logic [SCORE_BITS-1:0]   load_thr;
  logic [7:0]              load_k;
  logic [RANK_BITS-1:0]    load_limit;

  logic [TILE_BITS-1:0]    deal_tile;
  logic [SLOT_BITS:0]      deal_slot;
  logic                    load_half;
  logic [TAG_BITS-1:0]     tag_count;
  logic                    overflow;
  logic                    best_valid;
  logic [SCORE_BITS-1:0]   best_score;
  logic [TILE_BITS-1:0]    best_tile;
  logic [SLOT_BITS-1:0]    best_slot;
  logic [BOX_BITS-1:0]     best_box;

  logic                    survivor;
  logic                    full;
  logic                    deal;
  logic                    better;
  logic                    row_end;
  logic [TILE_BITS-1:0]    tile_after;
  logic [SLOT_BITS:0]      slot_after;
  logic                    take_best;
  logic                    overflow_after;

  logic [1:0]              pending [NUM_TILES];
  logic [NUM_TILES-1:0]    room;
  logic [NUM_TILES-1:0]    window;
  logic                    window_ok;
  logic                    list_boundary;
  logic                    start_ok;

  logic                    write_clk;

  // value >= bound, as a tree of greater and equal pairs from the top bit down
  function automatic logic at_least(logic [SCORE_BITS-1:0] value, logic [SCORE_BITS-1:0] bound);
    logic [SCORE_BITS-1:0] greater;
    logic [SCORE_BITS-1:0] equal;
    greater = value & ~bound;
    equal = ~(value ^ bound);
    for (int span = 1; span < SCORE_BITS; span = span * 2) begin
      for (int low = 0; low + span < SCORE_BITS; low = low + 2 * span) begin
        greater[low] = greater[low+span] | (equal[low+span] & greater[low]);
        equal[low] = equal[low+span] & equal[low];
      end
    end
    return greater[0] | equal[0];
  endfunction

  // WEST EDGE
  // The one combinational path from an input port to an output port.
  assign s_axis_tready = ready_q & ~(s_axis_tlast & busy_q);
  assign accept = s_axis_tvalid & s_axis_tready;
  assign busy = busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      list_open <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (accept && s_axis_tlast)
        busy_q <= 1'b1;
      else if (list_done)
        busy_q <= 1'b0;
      if (accept)
        list_open <= ~s_axis_tlast;
      beat_valid <= accept;
    end
  end

  // The prune compare is made as the beat is registered, with the threshold
  // that the first beat of a list captures in the same cycle. The score comes
  // straight from the pins, so both thresholds are compared in a tree of
  // log2(SCORE_BITS) levels and the open list selects the result.
  assign arriving_score = s_axis_tdata[BOX_BITS+SCORE_BITS-1:BOX_BITS];
  assign survives_open = at_least(arriving_score, load_thr);
  assign survives_first = at_least(arriving_score, core_thr);

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_last <= s_axis_tlast;
      beat_survives <= list_open ? survives_open : survives_first;
      beat_box <= s_axis_tdata[BOX_BITS-1:0];
      beat_score <= arriving_score;
    end
  end

  // Configuration of the loading list
  always_ff @(posedge clk) begin
    if (accept && !list_open) begin
      load_thr <= core_thr;
      load_k <= core_k;
      load_limit <= core_limit;
    end
  end

  // DEAL
  // Survivor n goes to tile n mod NUM_TILES, slot n div NUM_TILES. The tile
  // index and slot counter step together, so no divider is needed.
  assign survivor = beat_valid & beat_survives;
  assign full = deal_slot[SLOT_BITS];
  assign deal = survivor & ~full;
  assign row_end = deal_tile == TILE_BITS'(NUM_TILES - 1);
  assign tile_after = row_end ? '0 : deal_tile + 1'b1;
  assign slot_after = deal_slot + (SLOT_BITS + 1)'(row_end);

  // Overflowed survivors never reach the compare, and a tie keeps the first.
  assign better = ~best_valid | (beat_score > best_score);
  assign take_best = deal & better;
  assign overflow_after = overflow | (survivor & full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_tile <= '0;
      deal_slot <= '0;
      load_half <= 1'b0;
      tag_count <= '0;
      overflow <= 1'b0;
      best_valid <= 1'b0;
      list_ready <= 1'b0;
    end else begin
      list_ready <= beat_valid & beat_last;
      if (beat_valid && beat_last) begin
        deal_tile <= '0;
        deal_slot <= '0;
        load_half <= ~load_half;
        tag_count <= tag_count + 1'b1;
        overflow <= 1'b0;
        best_valid <= 1'b0;
      end else if (beat_valid) begin
        if (deal) begin
          deal_tile <= tile_after;
          deal_slot <= slot_after;
        end
        overflow <= overflow_after;
        if (take_best)
          best_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_best) begin
      best_score <= beat_score;
      best_tile <= deal_tile;
      best_slot <= deal_slot[SLOT_BITS-1:0];
      best_box <= beat_box;
    end
  end

  // LIST HAND-OFF
  // The finished list's figures include its tlast beat and hold until the
  // next list's tlast beat, which comes only after this list has ended.
  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      list_slot <= deal ? slot_after : deal_slot;
      list_tile <= deal ? tile_after : deal_tile;
      list_half <= load_half;
      list_tag <= tag_count;
      list_overflow <= overflow_after;
      list_thr <= load_thr;
      list_k <= load_k;
      list_limit <= load_limit;
      rank0_valid <= best_valid | take_best;
      rank0_score <= take_best ? beat_score : best_score;
      rank0_tile <= take_best ? deal_tile : best_tile;
      rank0_slot <= take_best ? deal_slot[SLOT_BITS-1:0] : best_slot;
      rank0_box <= take_best ? beat_box : best_box;
    end
  end

  // WRITE BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= deal;
      if (deal) begin
        write_tile <= deal_tile;
        write_slot <= deal_slot[SLOT_BITS-1:0];
        write_half <= load_half;
      end
    end
  end

  nms_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_valid | reset_active),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_box <= beat_box;
    write_score <= beat_score;
  end

  // BUFFER CREDITS
  // pending counts the writes dealt to a bank and not yet returned, and never
  // exceeds its two buffer entries.
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_credit
    logic dealt;

    assign dealt = deal & (deal_tile == TILE_BITS'(tile));
    assign room[tile] = ~pending[tile][1];

    always_ff @(posedge clk) begin
      if (!rst_n)
        pending[tile] <= 2'd0;
      else
        pending[tile] <= pending[tile] + {1'b0, dealt} - bank_freed[2*tile+:2];
    end
  end

  // READY
  // Two beats may be in flight when ready_q is set, the one in the beat
  // register and the one taken in this cycle, so the next beat lands on one
  // of the three tiles from deal_tile on. Within a list these three tiles
  // differ, so each needs one free entry. Across a tlast beat the next list
  // restarts at tile 0 and two of the three beats can meet on tile 0 or 1,
  // which then need both entries free.
  always_comb begin
    window = '0;
    for (int step = 0; step < 3; step++)
      window[(int'(deal_tile) + step) % NUM_TILES] = 1'b1;
  end

  assign window_ok = &(room | ~window);
  assign list_boundary = (beat_valid & beat_last) | (accept & s_axis_tlast);
  assign start_ok = (pending[0] == 2'd0) & (pending[1] == 2'd0);

  // ready_q takes the reset a cycle ahead of the loader, so that no beat is
  // accepted at the edge where the loader's flops take it.
  always_ff @(posedge clk) begin
    if (!ready_rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= core_cfg_valid & window_ok & (~list_boundary | start_ok);
  end

endmodule
