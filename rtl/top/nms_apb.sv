// APB configuration and status registers and their crossings to the core clock.
module nms_apb
  import nms_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn_pin,       // the pin, before its synchronizer
  input  logic        preset_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [15:0] core_thr,
  output logic [7:0]  core_k,
  output logic [9:0]  core_limit,
  output logic        core_cfg_valid,
  input  logic        core_busy,
  input  logic        core_list_end,
  input  logic [9:0]  core_list_kept,
  input  logic        core_list_overflow
);

  // REGISTER MAP
  localparam int THRESH = 0;
  localparam int DECAY = 1;
  localparam int KEPT_LIMIT = 2;
  localparam int STATUS = 3;
  localparam int LIST_STATUS = 4;
  localparam int ID = 5;
  localparam int WORDS = 6;

  localparam logic [15:0] THRESH_RESET = 16'h0000;
  localparam logic [7:0] DECAY_RESET = 8'h20;
  localparam logic [9:0] KEPT_LIMIT_RESET = 10'h100;
  localparam logic [7:0] MAP_REVISION = 8'h01;
  localparam logic [31:0] ID_VALUE = {16'h4E4D, MAP_REVISION, 8'(NUM_TILES)};

  localparam int SNAPSHOT_BITS = 27;

  // APB clock domain
  logic [9:0]               word_address;
  logic [WORDS-1:0]         word_hit;
  logic                     mapped;
  logic                     writable;
  logic                     access_error;
  logic                     transfer_done;
  logic                     write_enable;
  logic                     config_write;
  logic [WORDS-1:0]         read_select;
  logic [WORDS-1:0]         read_enable;
  logic                     response_error;
  logic [31:0]              status_word;
  logic [31:0]              list_status_word;
  logic [31:0]              read_word;
  logic [15:0]              thresh;
  logic [7:0]               decay;
  logic [9:0]               kept_limit;
  logic [15:0]              held_thresh;
  logic [7:0]               held_decay;
  logic [9:0]               held_kept_limit;
  logic [15:0]              shadow_thresh;
  logic [7:0]               shadow_decay;
  logic [9:0]               shadow_kept_limit;
  logic                     shadow_held;       // the shadow carries the held image
  logic                     copy_request;
  logic                     copy_due;          // a copy must follow
  logic                     write_waiting;     // a write not yet in the shadow
  logic                     write_sent;        // the shadow in flight carries a write
  logic                     held_waiting;      // a write made before presetn not yet in the shadow
  logic                     copy_pending;
  logic                     copy_idle;
  logic                     copy_start;
  logic                     config_ack_synced;
  logic                     busy_synced;
  logic                     configured_synced;
  logic                     status_request_synced;
  logic                     status_ack;
  logic                     status_armed;
  logic                     status_capture;
  logic [SNAPSHOT_BITS-1:0] list_status;
  logic                     overflow_seen;     // a taken word had overflow since the last STATUS read

  // Core clock domain
  logic                     presetn_synced;
  logic                     apb_released_synced;
  logic                     apb_up;
  logic                     copy_request_synced;
  logic                     config_ack;
  logic                     config_armed;
  logic                     config_capture;
  logic                     list_end;
  logic [9:0]               list_kept;
  logic                     list_overflow;
  logic [15:0]              lists_done;
  logic [9:0]               last_kept;
  logic                     last_overflow;
  logic                     status_request;
  logic                     status_ack_synced;
  logic                     snapshot_waiting;
  logic                     status_start;
  logic                     status_enable;
  logic [SNAPSHOT_BITS-1:0] snapshot;

  // ADDRESS DECODE
  assign word_address = apb_paddr[11:2];

  for (genvar word = 0; word < WORDS; word++) begin : g_hit
    assign word_hit[word] = word_address == 10'(word);
  end

  assign mapped = |word_hit;
  assign writable = |word_hit[KEPT_LIMIT:THRESH];
  assign access_error = apb_pwrite ? !writable : !mapped;
  assign transfer_done = apb_psel && apb_penable && preset_n;
  assign write_enable = apb_psel && apb_penable && apb_pwrite;
  assign config_write = write_enable && writable;

  // APB RESPONSE
  // These registers also load in reset, so that a transfer whose setup phase
  // falls in the last reset cycle has its data in the first cycle after.
  always_ff @(posedge pclk) begin
    if (apb_psel && !transfer_done) begin
      read_select <= apb_pwrite ? '0 : word_hit;
      response_error <= access_error;
    end else begin
      read_select <= '0;
      response_error <= 1'b0;
    end
  end

  assign read_enable = preset_n ? read_select : '0;

  assign status_word = {28'b0, overflow_seen, copy_pending, configured_synced, busy_synced};
  assign list_status_word = {list_status[26], 5'b0, list_status[25:0]};

  assign read_word = ({32{read_enable[THRESH]}} & {16'b0, thresh})
                   | ({32{read_enable[DECAY]}} & {24'b0, decay})
                   | ({32{read_enable[KEPT_LIMIT]}} & {22'b0, kept_limit})
                   | ({32{read_enable[STATUS]}} & status_word)
                   | ({32{read_enable[LIST_STATUS]}} & list_status_word)
                   | ({32{read_enable[ID]}} & ID_VALUE);

  assign apb_prdata = read_word;
  assign apb_pready = preset_n;
  assign apb_pslverr = preset_n && response_error;

  // CONFIGURATION REGISTERS
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      thresh <= THRESH_RESET;
      decay <= DECAY_RESET;
      kept_limit <= KEPT_LIMIT_RESET;
    end else if (write_enable) begin
      if (word_hit[THRESH])
        thresh <= apb_pwdata[15:0];
      if (word_hit[DECAY])
        decay <= apb_pwdata[7:0];
      if (word_hit[KEPT_LIMIT])
        kept_limit <= apb_pwdata[9:0];
    end
  end

  // HELD IMAGE
  // presetn clears the registers while a write may still wait for the copy
  // in flight. The image of the registers as they stood when the reset acted
  // is kept, so that such a write still reaches the core.
  always_ff @(posedge pclk) begin
    if (preset_n) begin
      held_thresh <= thresh;
      held_decay <= decay;
      held_kept_limit <= kept_limit;
      if (write_enable) begin
        if (word_hit[THRESH])
          held_thresh <= apb_pwdata[15:0];
        if (word_hit[DECAY])
          held_decay <= apb_pwdata[7:0];
        if (word_hit[KEPT_LIMIT])
          held_kept_limit <= apb_pwdata[9:0];
      end
    end
  end

  // CONFIGURATION COPY, APB SIDE
  // No synchronizer here takes a reset, so that each side sees the other's
  // true state as soon as its own reset ends.
  // While presetn is asserted and the core holds a configuration, the
  // handshake goes on and sends a write made before the reset from the held
  // image. Once the core has none, the reset clears the handshake, since the
  // core will need the reset values.
  nms_sync u_config_ack_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(config_ack),
    .q(config_ack_synced)
  );

  assign copy_idle = !copy_request && !config_ack_synced;
  assign copy_start = copy_idle && (preset_n ? (copy_due || !configured_synced)
                                             : (configured_synced && (write_waiting || held_waiting)));

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      if (!configured_synced)
        copy_request <= 1'b0;
      else if (copy_start)
        copy_request <= 1'b1;
      else if (copy_request && config_ack_synced)
        copy_request <= 1'b0;
      copy_due <= 1'b1;
      write_waiting <= 1'b0;
      write_sent <= 1'b0;
      held_waiting <= configured_synced && (write_waiting || held_waiting) && !copy_start;
    end else begin
      if (copy_start) begin
        copy_request <= 1'b1;
        write_sent <= write_waiting;
      end else if (copy_request && config_ack_synced) begin
        copy_request <= 1'b0;
        write_sent <= 1'b0;
      end
      copy_due <= config_write || (copy_due && !copy_start);
      write_waiting <= config_write || (write_waiting && !copy_start);
      held_waiting <= 1'b0;
    end
  end

  assign copy_pending = write_waiting || write_sent;

  // The shadow has no reset, so that it never moves under a capture.
  always_ff @(posedge pclk) begin
    if (copy_start) begin
      shadow_thresh <= preset_n ? thresh : held_thresh;
      shadow_decay <= preset_n ? decay : held_decay;
      shadow_kept_limit <= preset_n ? kept_limit : held_kept_limit;
      shadow_held <= !preset_n;
    end
  end

  // APB RESET, CORE SIDE
  // For two pclk edges after presetn falls, the pclk side still starts copies
  // and captures snapshots from the state that its reset is about to clear.
  // The core sees the pin through a synchronizer of its own, which is far
  // quicker, and the pclk side's release through another. Between the two it
  // sends no snapshot, and takes a copy only while it holds a configuration.
  nms_sync #(
    .WIDTH(2)
  ) u_apb_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d({presetn_pin, preset_n}),
    .q({presetn_synced, apb_released_synced})
  );

  assign apb_up = presetn_synced && apb_released_synced;

  // CONFIGURATION COPY, CORE SIDE
  // After rst_n alone the core acknowledges without taking a request raised
  // before its reset, and configuration needed then calls for a fresh copy.
  // A core without a configuration lets a copy of the held image pass, since
  // it needs the reset values.
  nms_sync u_copy_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(copy_request),
    .q(copy_request_synced)
  );

  assign config_capture = copy_request_synced && !config_ack && config_armed && (apb_up || core_cfg_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      config_armed <= 1'b0;
      core_thr <= THRESH_RESET;
      core_k <= DECAY_RESET;
      core_limit <= KEPT_LIMIT_RESET;
      core_cfg_valid <= 1'b0;
    end else begin
      config_ack <= copy_request_synced;
      config_armed <= (apb_up || core_cfg_valid) && (config_armed || !copy_request_synced);
      if (config_capture) begin
        core_thr <= shadow_thresh;
        core_k <= shadow_decay;
        core_limit <= shadow_kept_limit;
        core_cfg_valid <= core_cfg_valid || !shadow_held;
      end
    end
  end

  // STATUS LEVELS
  nms_sync #(
    .WIDTH(2)
  ) u_level_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d({core_cfg_valid, core_busy}),
    .q({configured_synced, busy_synced})
  );

  // LIST STATUS, CORE SIDE
  // The list end is registered first, because synthesis folds it into the
  // carry of the lists done counter.
  always_ff @(posedge clk) begin
    if (!rst_n)
      list_end <= 1'b0;
    else
      list_end <= core_list_end;
  end

  always_ff @(posedge clk) begin
    list_kept <= core_list_kept;
    list_overflow <= core_list_overflow;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lists_done <= '0;
      last_kept <= '0;
      last_overflow <= 1'b0;
    end else if (list_end) begin
      lists_done <= lists_done + 16'd1;
      last_kept <= list_kept;
      last_overflow <= list_overflow;
    end
  end

  // After rst_n alone the APB side may still acknowledge a request that the
  // reset cut short, so the first new request waits until the first copy's
  // request has fallen, which is at least two pclk cycles later.
  nms_sync u_status_ack_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(status_ack),
    .q(status_ack_synced)
  );

  assign status_start = snapshot_waiting && !status_request && !status_ack_synced && status_enable && apb_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      snapshot_waiting <= 1'b1;
      status_enable <= 1'b0;
    end else begin
      if (status_start)
        status_request <= 1'b1;
      else if (status_ack_synced)
        status_request <= 1'b0;
      snapshot_waiting <= apb_up && (list_end || (snapshot_waiting && !status_start));
      status_enable <= status_enable || (core_cfg_valid && !copy_request_synced);
    end
  end

  // The snapshot has no reset, so that it never moves under a capture.
  always_ff @(posedge clk) begin
    if (status_start)
      snapshot <= {last_overflow, last_kept, lists_done};
  end

  // LIST STATUS, APB SIDE
  // After presetn alone the APB side acknowledges without taking a snapshot
  // raised before its reset, so the register reads 0 until the next list ends.
  nms_sync u_status_request_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(status_request),
    .q(status_request_synced)
  );

  assign status_capture = status_request_synced && !status_ack && status_armed;

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      status_ack <= 1'b0;
      status_armed <= 1'b0;
      list_status <= '0;
    end else begin
      status_ack <= status_request_synced;
      status_armed <= status_armed || !status_request_synced;
      if (status_capture)
        list_status <= snapshot;
    end
  end

  // OVERFLOW SEEN
  // A word that lands in the access phase of a STATUS read sets the bit
  // after that read, so that the read does not clear it unseen.
  always_ff @(posedge pclk) begin
    if (!preset_n)
      overflow_seen <= 1'b0;
    else if (status_capture && snapshot[SNAPSHOT_BITS-1])
      overflow_seen <= 1'b1;
    else if (read_enable[STATUS])
      overflow_seen <= 1'b0;
  end

endmodule
