// Ponderosa-NMS top with the loader, banks, tiles, reselect tree, sequencer and APB block.
module ponderosa_nms
  import nms_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               pclk,
  input  logic                                               presetn,
  input  logic [BOX_BITS+SCORE_BITS-1:0]                     s_axis_tdata,
  input  logic                                               s_axis_tvalid,
  input  logic                                               s_axis_tlast,
  output logic                                               s_axis_tready,
  output logic                                               m_kept_valid,
  output logic [TAG_BITS+RANK_BITS+SCORE_BITS+BOX_BITS-1:0]  m_kept_data,
  input  logic                                               apb_psel,
  input  logic                                               apb_penable,
  input  logic                                               apb_pwrite,
  input  logic [11:0]                                        apb_paddr,
  input  logic [31:0]                                        apb_pwdata,
  output logic [31:0]                                        apb_prdata,
  output logic                                               apb_pready,
  output logic                                               apb_pslverr,
  input  logic                                               scan_en,
  input  logic [TOP_CHAINS-1:0]                              scan_in,
  output logic [TOP_CHAINS-1:0]                              scan_out
);

  // Resets
  logic                             core_reset_n;
  logic                             port_reset_n;
  logic                             core_reset_active;
  logic                             apb_reset_n;

  // Configuration and status
  logic [SCORE_BITS-1:0]            core_thr;
  logic [7:0]                       core_k;
  logic [RANK_BITS-1:0]             core_limit;
  logic                             core_cfg_valid;
  logic                             busy;
  logic                             list_done;
  logic [RANK_BITS-1:0]             done_kept;
  logic                             done_overflow;

  // Loader
  logic                             write_valid;
  logic [TILE_BITS-1:0]             write_tile;
  logic [SLOT_BITS-1:0]             write_slot;
  logic                             write_half;
  logic [BOX_BITS-1:0]              write_box;
  logic [SCORE_BITS-1:0]            write_score;
  logic [2*NUM_TILES-1:0]           bank_freed;
  logic                             list_ready;
  logic [SLOT_BITS:0]               list_slot;
  logic [TILE_BITS-1:0]             list_tile;
  logic                             list_half;
  logic [TAG_BITS-1:0]              list_tag;
  logic                             list_overflow;
  logic [SCORE_BITS-1:0]            list_thr;
  logic [7:0]                       list_k;
  logic [RANK_BITS-1:0]             list_limit;
  logic                             rank0_valid;
  logic [SCORE_BITS-1:0]            rank0_score;
  logic [TILE_BITS-1:0]             rank0_tile;
  logic [SLOT_BITS-1:0]             rank0_slot;
  logic [BOX_BITS-1:0]              rank0_box;

  // Sequencer and centre
  logic                             any_valid;
  logic                             winner_load;
  logic                             box_load;
  logic                             use_rank0;
  logic                             go;
  logic                             kept_start;
  logic [RANK_BITS-1:0]             kept_rank;
  logic [TAG_BITS-1:0]              kept_tag;
  logic [SLOT_BITS:0]               run_slot;
  logic [TILE_BITS-1:0]             run_tile;
  logic                             run_half;
  logic [SCORE_BITS-1:0]            cfg_thr;
  logic [7:0]                       cfg_k;
  logic                             cfg_gate_en;
  logic [NUM_TILES-1:0]             winner_tiles;
  logic [SLOT_BITS-1:0]             winner_slot;
  logic [SCORE_BITS-1:0]            winner_score;
  logic [BOX_BITS-1:0]              kept_box;

  // Between banks and tiles
  logic [NUM_TILES-1:0]             cand_valid;
  logic [NUM_TILES-1:0]             cand_live;
  logic [GEOM_BITS-1:0]             cand_box [NUM_TILES];
  logic [SCORE_BITS-1:0]            cand_score [NUM_TILES];
  logic [NUM_TILES-1:0]             wb_valid;
  logic [NUM_TILES-1:0]             wb_live;
  logic [SCORE_BITS-1:0]            wb_score [NUM_TILES];
  logic [NUM_TILES-1:0]             max_valid;
  logic [NUM_TILES*SCORE_BITS-1:0]  max_score;
  logic [NUM_TILES*SLOT_BITS-1:0]   max_slot;
  logic [NUM_TILES*BOX_BITS-1:0]    bank_box;
  logic [TILE_CHAINS-1:0]           chain [NUM_TILES+1];
  logic [TILE_CHAINS-1:0]           scan_entry;

  // RESETS
  nms_reset_sync #(
    .STAGES (3)
  ) u_core_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .reset_out_n   (core_reset_n),
    .reset_early_n (port_reset_n),
    .reset_active  (core_reset_active)
  );

  nms_reset_sync #(
    .STAGES (0)
  ) u_apb_reset (
    .clk           (pclk),
    .reset_in_n    (presetn),
    .reset_out_n   (apb_reset_n),
    .reset_early_n (),
    .reset_active  ()
  );

  // APB REGISTERS
  nms_apb u_apb (
    .pclk               (pclk),
    .presetn_pin        (presetn),
    .preset_n           (apb_reset_n),
    .clk                (clk),
    .rst_n              (core_reset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_thr           (core_thr),
    .core_k             (core_k),
    .core_limit         (core_limit),
    .core_cfg_valid     (core_cfg_valid),
    .core_busy          (busy),
    .core_list_end      (list_done),
    .core_list_kept     (done_kept),
    .core_list_overflow (done_overflow)
  );

  // LOADER
  nms_loader u_loader (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .ready_rst_n    (port_reset_n),
    .reset_active   (core_reset_active),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .core_thr       (core_thr),
    .core_k         (core_k),
    .core_limit     (core_limit),
    .core_cfg_valid (core_cfg_valid),
    .list_done      (list_done),
    .busy           (busy),
    .write_valid    (write_valid),
    .write_tile     (write_tile),
    .write_slot     (write_slot),
    .write_half     (write_half),
    .write_box      (write_box),
    .write_score    (write_score),
    .bank_freed     (bank_freed),
    .list_ready     (list_ready),
    .list_slot      (list_slot),
    .list_tile      (list_tile),
    .list_half      (list_half),
    .list_tag       (list_tag),
    .list_overflow  (list_overflow),
    .list_thr       (list_thr),
    .list_k         (list_k),
    .list_limit     (list_limit),
    .rank0_valid    (rank0_valid),
    .rank0_score    (rank0_score),
    .rank0_tile     (rank0_tile),
    .rank0_slot     (rank0_slot),
    .rank0_box      (rank0_box)
  );

  // BANKS
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_bank
    nms_bank #(
      .TILE (tile)
    ) u_bank (
      .clk          (clk),
      .rst_n        (core_reset_n),
      .reset_active (core_reset_active),
      .scan_en      (scan_en),
      .write_valid  (write_valid),
      .write_tile   (write_tile),
      .write_slot   (write_slot),
      .write_half   (write_half),
      .write_box    (write_box),
      .write_score  (write_score),
      .freed        (bank_freed[2*tile+:2]),
      .go           (go),
      .kept_here    (winner_tiles[tile]),
      .kept_slot    (winner_slot),
      .list_slot    (run_slot),
      .list_tile    (run_tile),
      .list_half    (run_half),
      .cand_valid   (cand_valid[tile]),
      .cand_live    (cand_live[tile]),
      .cand_box     (cand_box[tile]),
      .cand_score   (cand_score[tile]),
      .wb_valid     (wb_valid[tile]),
      .wb_live      (wb_live[tile]),
      .wb_score     (wb_score[tile]),
      .max_slot     (max_slot[SLOT_BITS*tile+:SLOT_BITS]),
      .box          (bank_box[BOX_BITS*tile+:BOX_BITS])
    );
  end

  // TILES
  // Chain m runs from scan_in[m] through one entry flop and then chain m of
  // every tile in turn. The entry flop stays a plain flop: it splits the path
  // from the scan pins at the die's edge to the first tile's scan inputs,
  // whose own input budget leaves the top little of the period. The top's
  // own flops join the chains in layout.
  always_ff @(posedge clk) begin
    scan_entry <= scan_in[TILE_CHAINS-1:0];
  end

  assign chain[0] = scan_entry;
  assign scan_out = TOP_CHAINS'(chain[NUM_TILES]);

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    nms_tile u_tile (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .kept_start  (kept_start),
      .kept_box    (kept_box[GEOM_BITS-1:0]),
      .cand_valid  (cand_valid[tile]),
      .cand_live   (cand_live[tile]),
      .cand_box    (cand_box[tile]),
      .cand_score  (cand_score[tile]),
      .cfg_thr     (cfg_thr),
      .cfg_k       (cfg_k),
      .cfg_gate_en (cfg_gate_en),
      .wb_valid    (wb_valid[tile]),
      .wb_live     (wb_live[tile]),
      .wb_score    (wb_score[tile]),
      .max_valid   (max_valid[tile]),
      .max_score   (max_score[SCORE_BITS*tile+:SCORE_BITS]),
      .max_slot    (max_slot[SLOT_BITS*tile+:SLOT_BITS]),
      .scan_en     (scan_en),
      .scan_in     (chain[tile]),
      .scan_out    (chain[tile+1])
    );
  end

  // RESELECT AND SEQUENCER
  nms_reselect u_reselect (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .max_valid    (max_valid),
    .max_score    (max_score),
    .max_slot     (max_slot),
    .bank_box     (bank_box),
    .winner_load  (winner_load),
    .box_load     (box_load),
    .use_rank0    (use_rank0),
    .rank0_valid  (rank0_valid),
    .rank0_score  (rank0_score),
    .rank0_tile   (rank0_tile),
    .rank0_slot   (rank0_slot),
    .rank0_box    (rank0_box),
    .any_valid    (any_valid),
    .winner_tiles (winner_tiles),
    .winner_slot  (winner_slot),
    .winner_score (winner_score),
    .kept_box     (kept_box)
  );

  nms_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .reset_active  (core_reset_active),
    .list_ready    (list_ready),
    .list_slot     (list_slot),
    .list_tile     (list_tile),
    .list_half     (list_half),
    .list_tag      (list_tag),
    .list_overflow (list_overflow),
    .list_thr      (list_thr),
    .list_k        (list_k),
    .list_limit    (list_limit),
    .rank0_valid   (rank0_valid),
    .any_valid     (any_valid),
    .winner_load   (winner_load),
    .box_load      (box_load),
    .use_rank0     (use_rank0),
    .go            (go),
    .kept_start    (kept_start),
    .kept_rank     (kept_rank),
    .kept_tag      (kept_tag),
    .run_slot      (run_slot),
    .run_tile      (run_tile),
    .run_half      (run_half),
    .cfg_thr       (cfg_thr),
    .cfg_k         (cfg_k),
    .cfg_gate_en   (cfg_gate_en),
    .list_done     (list_done),
    .done_kept     (done_kept),
    .done_overflow (done_overflow)
  );

  // OUTPUT
  // The port registers take the reset a stage ahead of the core, so that the
  // port reads 0 from the fifth cycle after rst_n is first sampled low.
  nms_output u_output (
    .clk          (clk),
    .rst_n        (port_reset_n),
    .kept_start   (kept_start),
    .kept_box     (kept_box),
    .kept_score   (winner_score),
    .kept_rank    (kept_rank),
    .kept_tag     (kept_tag),
    .m_kept_valid (m_kept_valid),
    .m_kept_data  (m_kept_data)
  );

endmodule
