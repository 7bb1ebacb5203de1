`timescale 1ns/1ps

// Self-checking testbench of ponderosa_nms, run once for each +test name.
module nms_tb;
  import nms_tb_pkg::*;

  localparam int unsigned NUM_TILES = nms_pkg::NUM_TILES;
  localparam int unsigned RANK0 = nms_pkg::RANK0_LATENCY;
  localparam int unsigned ROUND = nms_pkg::ROUND_LEN;
  localparam int unsigned TABLE_A = 12;      // the interface's latency table
  localparam int unsigned TABLE_L = 106;
  localparam int unsigned GRACE = 8;         // clk cycles for rst_n to reach the ports
  localparam real PCLK_NS = 10.0;
  localparam real STALE_NS = 250.0;          // a list status word has arrived by then
  localparam real RESET_STATUS_NS = 600.0;   // fresh status after rst_n has arrived by then
  localparam real INFLIGHT_NS = 100.0;       // status handshake that presetn may cut
  localparam real FOREVER_NS = 1.0e15;
  localparam int UNKNOWN = 2;                // a status bit that may read either way
  localparam int LIST_END = 0;               // kinds of list status history entries
  localparam int CORE_SNAPSHOT = 1;
  localparam int APB_CLEARED = 2;

  localparam bit [11:0] ADDR_THRESH = 12'h000;
  localparam bit [11:0] ADDR_DECAY = 12'h004;
  localparam bit [11:0] ADDR_LIMIT = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_LIST_STATUS = 12'h010;
  localparam bit [11:0] ADDR_ID = 12'h014;

  localparam bit [15:0] RESET_THRESH = 16'h0000;
  localparam bit [7:0] RESET_DECAY = 8'h20;
  localparam bit [9:0] RESET_LIMIT = 10'h100;
  localparam bit [31:0] ID_WORD = 32'h4E4D_0100 | NUM_TILES;   // metal revision 1

  // PORTS
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [79:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire m_kept_valid;
  wire [95:0] m_kept_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic [4:0] scan_in;
  wire [4:0] scan_out;

  ponderosa_nms dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_kept_valid(m_kept_valid),
    .m_kept_data(m_kept_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  string cases_dir;
  string waiting_for;
  int unsigned errors;
  real clk_ns;
  real watchdog_ns;
  int unsigned cycle;        // number of the last clk edge
  real edge_time;            // time of that edge
  bit apb_reset_active;
  real presetn_fall_time;
  bit [31:0] saved_model[3]; // APB registers as presetn falls
  int saved_history_low;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle + 1, message);
  endfunction

  // Before its synchronizer acts, presetn has not yet cleared the APB side
  function automatic bit presetn_window(real at);
    return apb_reset_active && at <= presetn_fall_time + 3.0 * PCLK_NS;
  endfunction

  function automatic real cycle_time(int unsigned c);
    return edge_time + (real'(c) - real'(cycle)) * clk_ns;
  endfunction

  // SEGMENTS OF BUSY AND CONFIGURED
  // Each bit is known as 1, 0 or unknown (2) over spans of time, so that a
  // read through its synchronizer can be judged when its window lies in one
  // span.
  real busy_from[$];
  real busy_to[$];
  bit [1:0] busy_value[$];
  real configured_from[$];
  real configured_to[$];
  bit [1:0] configured_value[$];

  function automatic int segment_add(bit configured, real from, real to, bit [1:0] value);
    if (configured) begin
      configured_from.push_back(from);
      configured_to.push_back(to);
      configured_value.push_back(value);
      return configured_from.size() - 1;
    end
    busy_from.push_back(from);
    busy_to.push_back(to);
    busy_value.push_back(value);
    return busy_from.size() - 1;
  endfunction

  // Ends every open span of the given value at `at`
  function automatic void segment_close(bit configured, bit [1:0] value, real at);
    if (configured) begin
      foreach (configured_to[i])
        if (configured_to[i] >= FOREVER_NS && configured_value[i] == value)
          configured_to[i] = at;
    end
    else begin
      foreach (busy_to[i])
        if (busy_to[i] >= FOREVER_NS && busy_value[i] == value)
          busy_to[i] = at;
    end
  endfunction

  function automatic int segment_expect(bit configured, real t0, real t1, int fallback);
    int result;
    bit overlap;
    real from;
    real to;
    int value;
    int size;

    result = -1;
    overlap = 0;
    size = configured ? configured_from.size() : busy_from.size();
    for (int i = 0; i < size; i++) begin
      from = configured ? configured_from[i] : busy_from[i];
      to = configured ? configured_to[i] : busy_to[i];
      value = configured ? configured_value[i] : busy_value[i];
      if (from < t1 && to > t0) begin
        overlap = 1;
        if (value == UNKNOWN || from > t0 || to < t1)
          return UNKNOWN;
        if (result >= 0 && result != value)
          return UNKNOWN;
        result = value;
      end
    end
    return overlap ? result : fallback;
  endfunction

  // LIST STATUS HISTORY
  // Every word that LIST_STATUS may show, in the order it may show them.
  // An entry is a list end, the fresh snapshot after rst_n or the cleared
  // view after presetn.
  real history_order[$];     // earliest time it may be read
  real history_due[$];       // time from which older entries are stale
  bit [31:0] history_word[$];
  int history_kind[$];
  int history_last;          // entry of the last read
  int history_floor;         // first entry a read may show

  function automatic void history_push(int kind, bit [31:0] word, real order, real due);
    history_order.push_back(order);
    history_due.push_back(due);
    history_word.push_back(word);
    history_kind.push_back(kind);
  endfunction

  function automatic void list_status_check(bit [31:0] word, real done_time);
    int low;
    string allowed;

    low = history_last > history_floor ? history_last : history_floor;
    for (int i = 0; i < history_due.size(); i++)
      if (history_due[i] <= done_time && i > low)
        low = i;
    if (presetn_window(done_time))
      low = saved_history_low < 0 ? 0 : saved_history_low;
    if (low < 0)
      low = 0;
    allowed = "";
    for (int i = low; i < history_word.size(); i++) begin
      if (history_order[i] > done_time)
        break;
      if (history_word[i] == word) begin
        if (!presetn_window(done_time))
          history_last = i;
        return;
      end
      allowed = {allowed, $sformatf(" %08x", history_word[i])};
    end
    fail($sformatf("LIST_STATUS read %08x, expected one of:%s", word, allowed));
  endfunction

  // OVERFLOW SEEN
  // Every state of STATUS[3] that the reads so far allow, each as the
  // history entry that LIST_STATUS last took and the bit (entry x 2 + bit).
  // Between two reads LIST_STATUS may take any later entry that has ended,
  // and must have moved to or past every entry that is due. A taken word
  // with bit 31 set sets the bit, a skipped one does not.
  bit overflow_states[int];

  function automatic void overflow_start(int entry);
    overflow_states.delete();
    overflow_states[entry * 2] = 1;
  endfunction

  // States after the words taken before `at`, with the bit before a read
  function automatic void overflow_reach(real at, ref bit reach[int]);
    int due;
    int entry;
    bit seen;
    bit low;
    bit high;

    due = -1;
    foreach (history_due[i])
      if (history_due[i] <= at)
        due = i;
    foreach (overflow_states[key]) begin
      entry = key / 2;
      seen = key[0];
      high = seen;
      for (int taken = entry; taken < history_word.size(); taken++) begin
        if (taken > entry && history_order[taken] >= at)
          continue;
        low = seen | (taken > entry && history_word[taken][31]);
        if (taken >= due) begin
          reach[taken * 2 + low] = 1;
          if (high && !low)
            reach[taken * 2 + 1] = 1;
        end
        if (taken > entry)
          high |= history_word[taken][31];
      end
    end
  endfunction

  // A STATUS read returns the bit and clears it
  function automatic void overflow_status_check(bit value, real done_time);
    bit reach[int];
    bit next[int];

    if (overflow_states.size() == 0 || presetn_window(done_time))
      return;
    overflow_reach(done_time, reach);
    foreach (reach[key])
      if (key[0] == value)
        next[key - key[0]] = 1;
    if (next.size() == 0) begin
      fail($sformatf("STATUS overflow seen read %b, expected %b", value, !value));
      foreach (reach[key])
        next[key - key[0]] = 1;
    end
    overflow_states = next;
  endfunction

  // A LIST_STATUS read narrows the states to the entries that hold its word
  function automatic void overflow_follow(bit [31:0] word, real done_time);
    bit reach[int];
    bit next[int];

    if (overflow_states.size() == 0 || presetn_window(done_time))
      return;
    overflow_reach(done_time, reach);
    foreach (reach[key])
      if (history_word[key / 2] == word)
        next[key] = 1;
    overflow_states = next.size() != 0 ? next : reach;
  endfunction

  // STREAM STATE
  nms_job send_queue[$];
  nms_job current;
  int unsigned beat_index;
  int unsigned gap_left;
  bit gaps;
  bit random_inputs;
  bit beat_offered;
  bit beat_taken;
  nms_job taken_job;
  int unsigned taken_index;

  int unsigned expect_cycle[$];
  bit [95:0] expect_word[$];
  nms_job expect_job[$];
  int unsigned expect_rank[$];
  int unsigned grace_cycle[$];
  bit [95:0] grace_word[$];
  int unsigned grace_until;

  bit running;
  nms_job running_job;
  int unsigned tags_accepted;
  int unsigned lists_done;
  int unsigned lists_ended;
  int unsigned kept_checked;
  int unsigned table_a;
  int unsigned table_l;
  int unsigned table_checked;
  int unsigned table_missed;
  nms_job tag_jobs[64];      // latest list accepted under each tag
  bit judge;
  bit first_reset_seen;
  int unsigned judge_from;
  bit core_reset_active;
  int unsigned core_reset_cycle;
  bit await_ready;
  int unsigned ready_cycle;

  // STREAM BOOKKEEPING
  function automatic void flush_stream();
    if (current != null)
      current.abandoned = 1;
    foreach (send_queue[i])
      send_queue[i].abandoned = 1;
    send_queue.delete();
    current = null;
    gap_left = 0;
  endfunction

  function automatic void core_reset_fall(int unsigned c);
    core_reset_active = 1;
    core_reset_cycle = c;

    // A kept box due before the reset reaches the port may still leave
    grace_cycle.delete();
    grace_word.delete();
    foreach (expect_cycle[i])
      if (expect_cycle[i] < c + GRACE) begin
        grace_cycle.push_back(expect_cycle[i]);
        grace_word.push_back(expect_word[i]);
      end
    grace_until = c + GRACE;
    expect_cycle.delete();
    expect_word.delete();
    expect_job.delete();
    expect_rank.delete();

    if (running) begin
      running_job.abandoned = 1;
      running = 0;
      foreach (busy_to[i])
        if (busy_to[i] > cycle_time(c))
          busy_to[i] = cycle_time(c);
    end
    flush_stream();
    tags_accepted = 0;
    lists_done = 0;

    if (!first_reset_seen) begin
      first_reset_seen = 1;
      judge_from = c + GRACE;
      void'(segment_add(0, 0.0, cycle_time(c + GRACE), UNKNOWN));
      void'(segment_add(1, 0.0, cycle_time(c + GRACE), UNKNOWN));
    end
    void'(segment_add(0, cycle_time(c - 1), cycle_time(c + GRACE), UNKNOWN));
    segment_close(1, 1, cycle_time(c - 1));
    segment_close(1, UNKNOWN, cycle_time(c - 1));
    void'(segment_add(1, cycle_time(c - 1), cycle_time(c + GRACE), UNKNOWN));
    void'(segment_add(1, cycle_time(c + GRACE), FOREVER_NS, 0));

    // A status word still in flight may be lost with the reset
    foreach (history_kind[i])
      if (history_kind[i] == LIST_END && history_order[i] > cycle_time(c) - STALE_NS)
        history_due[i] = FOREVER_NS;
    history_push(CORE_SNAPSHOT, 32'h0, cycle_time(c), FOREVER_NS);
  endfunction

  function automatic void core_reset_rise(int unsigned c);
    core_reset_active = 0;
    for (int i = history_kind.size() - 1; i >= 0; i--)
      if (history_kind[i] == CORE_SNAPSHOT) begin
        history_due[i] = cycle_time(c) + RESET_STATUS_NS;
        break;
      end
    segment_close(1, 0, cycle_time(c));
    void'(segment_add(1, cycle_time(c), FOREVER_NS, UNKNOWN));
    await_ready = 1;
  endfunction

  function automatic void accept_beat(nms_job job, int unsigned index, int unsigned c);
    int unsigned count;
    bit [95:0] word;

    if (index == 0) begin
      job.first_done = 1;
      job.first_cycle = c;
      job.first_time = edge_time;
    end
    if (index != job.list.beats.size() - 1)
      return;

    if (running)
      fail($sformatf("tlast beat of %s accepted while the list before runs (to cycle %0d)", job.list.name, running_job.end_cycle));
    count = job.list.count;
    job.last_done = 1;
    job.last_cycle = c;
    job.tag = tags_accepted % 64;
    tags_accepted++;
    tag_jobs[job.tag] = job;
    job.end_cycle = c + RANK0 + count * ROUND;
    for (int unsigned r = 0; r < count; r++) begin
      word = job.list.kept[r];
      word[95:90] = job.tag[5:0];
      word[89:80] = r[9:0];
      expect_cycle.push_back(c + RANK0 + r * ROUND);
      expect_word.push_back(word);
      expect_job.push_back(job);
      expect_rank.push_back(r);
    end
    running = 1;
    running_job = job;
    void'(segment_add(0, edge_time, cycle_time(job.end_cycle), 1));
  endfunction

  // LATENCY TABLE
  // Every kept box on the port is judged on its own fields: its tag names
  // the list, whose tlast cycle t gives the tabled cycle t + A + rank x L.
  // A and L are the document's, not nms_pkg's, so that a change to the
  // round schedule fails here until the table is updated.
  function automatic void table_miss(string message);
    fail(message);
    $error("LATENCY TABLE MISS: %s", message);
  endfunction

  function automatic void table_check(int unsigned c, logic [95:0] data);
    nms_job job;
    int unsigned rank;
    int unsigned due;
    string message;

    table_checked++;
    message = "";
    job = null;
    if ($isunknown(data))
      message = $sformatf("kept box at cycle %0d has unknown bits (%024x)", c, data);
    else begin
      job = tag_jobs[data[95:90]];
      rank = data[89:80];
      if (job == null || c <= job.last_cycle)
        message = $sformatf("kept box of tag %0d rank %0d at cycle %0d follows no accepted tlast beat", data[95:90], rank, c);
      else begin
        due = job.last_cycle + table_a + rank * table_l;
        if (c != due)
          message = $sformatf("%s rank %0d left at cycle %0d, the table gives %0d (tlast at %0d)", job.list.name, rank, c, due, job.last_cycle);
      end
    end

    if (message != "") begin
      table_missed++;
      table_miss(message);
    end
    else
      job.table_seen++;
  endfunction

  function automatic void list_end(int unsigned c);
    nms_job job;

    job = running_job;
    running = 0;
    lists_done = (lists_done + 1) % 65536;
    lists_ended++;
    job.status_word = {job.list.overflow, 5'd0, job.list.count[9:0], lists_done[15:0]};
    job.ended = 1;
    if (job.kept_seen != job.list.count)
      fail($sformatf("%s ended with %0d of %0d kept boxes seen", job.list.name, job.kept_seen, job.list.count));
    if (job.table_seen != job.list.count)
      table_miss($sformatf("%s ended with %0d of %0d kept boxes at their tabled cycles", job.list.name, job.table_seen, job.list.count));
    history_push(LIST_END, job.status_word, edge_time, edge_time + STALE_NS);
  endfunction

  // STREAM AGENT
  // Inputs change at the falling edge, and outputs are sampled a quarter
  // period before the rising edge that takes them.
  function automatic void stream_drive();
    if (random_inputs) begin
      s_axis_tvalid = $urandom_range(1, 0);
      s_axis_tlast = $urandom_range(1, 0);
      s_axis_tdata = {$urandom(), $urandom(), $urandom()};
      beat_offered = 0;
      return;
    end

    if (current == null && send_queue.size() != 0) begin
      current = send_queue.pop_front();
      beat_index = 0;
    end
    beat_offered = 0;
    if (current != null && gap_left == 0)
      beat_offered = !(current.hold_last && beat_index == current.list.beats.size() - 1);

    if (beat_offered) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = current.list.beats[beat_index];
      s_axis_tlast = beat_index == current.list.beats.size() - 1;
    end
    else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = gaps ? {$urandom(), $urandom(), $urandom()} : 80'h0;
      s_axis_tlast = gaps ? $urandom_range(1, 0) : 1'b0;
      if (gap_left != 0)
        gap_left--;
    end
  endfunction

  function automatic void stream_sample();
    int unsigned c;
    logic ready;
    logic valid;
    logic [95:0] data;
    bit expected;

    c = cycle + 1;
    ready = s_axis_tready;
    valid = m_kept_valid;
    data = m_kept_data;

    if (rst_n === 1'b0 && !core_reset_active)
      core_reset_fall(c);
    if (rst_n === 1'b1 && core_reset_active)
      core_reset_rise(c);
    if (first_reset_seen && !judge && c >= judge_from)
      judge = 1;

    beat_taken = beat_offered && ready === 1'b1 && !core_reset_active && judge;
    if (beat_taken) begin
      taken_job = current;
      taken_index = beat_index;
    end
    if (!judge)
      return;

    // Ready port
    if (ready !== 1'b0 && ready !== 1'b1)
      fail("s_axis_tready is unknown");
    if (core_reset_active && c >= core_reset_cycle + GRACE && ready !== 1'b0)
      fail("s_axis_tready high during rst_n");
    if (s_axis_tlast === 1'b1 && running && c <= running_job.end_cycle && ready !== 1'b0)
      fail($sformatf("s_axis_tready high with tlast while a list runs (to cycle %0d)", running_job.end_cycle));
    if (await_ready && !core_reset_active && ready === 1'b1) begin
      await_ready = 0;
      ready_cycle = c;
      segment_close(1, UNKNOWN, cycle_time(c));
      void'(segment_add(1, cycle_time(c), FOREVER_NS, 1));
    end

    if (valid === 1'b1)
      table_check(c, data);

    // Kept port in the reset window
    if (core_reset_active && c >= core_reset_cycle + GRACE) begin
      if (valid !== 1'b0 || data !== 96'h0)
        fail($sformatf("kept port not 0 during rst_n (valid %b, data %024x)", valid, data));
      return;
    end
    if (c < grace_until) begin
      expected = 0;
      while (grace_cycle.size() != 0 && grace_cycle[0] < c) begin
        void'(grace_cycle.pop_front());
        void'(grace_word.pop_front());
      end
      if (grace_cycle.size() != 0 && grace_cycle[0] == c)
        expected = 1;
      if (valid === 1'b1 && (!expected || data !== grace_word[0]))
        fail($sformatf("kept word %024x as rst_n arrives, none or another expected", data));
      if (valid !== 1'b1 && data !== 96'h0)
        fail($sformatf("m_kept_data %024x while m_kept_valid is low", data));
      return;
    end

    // Kept port
    while (expect_cycle.size() != 0 && expect_cycle[0] < c) begin
      fail($sformatf("lost expectation of rank %0d at cycle %0d", expect_rank[0], expect_cycle[0]));
      void'(expect_cycle.pop_front());
      void'(expect_word.pop_front());
      void'(expect_job.pop_front());
      void'(expect_rank.pop_front());
    end
    if (expect_cycle.size() != 0 && expect_cycle[0] == c) begin
      if (valid !== 1'b1)
        fail($sformatf("%s rank %0d missing (tlast at cycle %0d)", expect_job[0].list.name, expect_rank[0], expect_job[0].last_cycle));
      else if (data !== expect_word[0])
        fail($sformatf("%s rank %0d: saw %024x, expected %024x", expect_job[0].list.name, expect_rank[0], data, expect_word[0]));
      kept_checked++;
      expect_job[0].kept_seen++;
      expect_job[0].kept_cycles.push_back(c);
      void'(expect_cycle.pop_front());
      void'(expect_word.pop_front());
      void'(expect_job.pop_front());
      void'(expect_rank.pop_front());
    end
    else begin
      if (valid !== 1'b0)
        fail($sformatf("m_kept_valid %b outside a kept slot (data %024x)", valid, data));
      else if (data !== 96'h0)
        fail($sformatf("m_kept_data %024x while m_kept_valid is low", data));
    end
  endfunction

  function automatic void stream_edge();
    if (running && cycle == running_job.end_cycle)
      list_end(cycle);
    if (beat_taken) begin
      accept_beat(taken_job, taken_index, cycle);
      if (taken_job == current) begin
        beat_index++;
        if (beat_index == current.list.beats.size())
          current = null;
      end
      if (gaps && $urandom_range(3, 0) == 0)
        gap_left = $urandom_range(3, 1);
    end
    beat_taken = 0;
  endfunction

  task automatic stream_agent();
    forever begin
      @(posedge clk);
      cycle++;
      edge_time = $realtime;
      stream_edge();
      @(negedge clk);
      stream_drive();
      #(clk_ns / 4.0);
      stream_sample();
    end
  endtask

  // APB STATE
  apb_transfer apb_queue[$];
  apb_transfer apb_current;
  int unsigned apb_issued;
  int unsigned apb_completed;
  int apb_phase;             // 0 idle, 1 setup, 2 access
  bit apb_random;
  bit apb_judge;
  logic sampled_pready;
  logic sampled_pslverr;
  logic [31:0] sampled_prdata;
  bit [31:0] reg_model[3];
  real presetn_rise_time;
  int presetn_busy_segment;
  int presetn_configured_segment;
  real last_write_time;
  real pclk_edge_time;
  bit poll_on;

  function automatic bit [31:0] reg_mask(int index);
    case (index)
      0: return 32'h0000_FFFF;
      1: return 32'h0000_00FF;
      default: return 32'h0000_03FF;
    endcase
  endfunction

  // Central check of every completed transfer
  function automatic void apb_check(apb_transfer transfer);
    int index;
    bit mapped;
    bit read_only;
    int busy;
    int configured;

    index = transfer.addr[11:2];
    mapped = index < 6;
    read_only = index >= 3 && index < 6;
    if (transfer.slverr != (!mapped || (transfer.write && read_only)))
      fail($sformatf("pslverr %b on %s of %03x", transfer.slverr, transfer.write ? "write" : "read", transfer.addr));

    if (transfer.write) begin
      if (mapped && !read_only)
        reg_model[index] = transfer.wdata & reg_mask(index);
      return;
    end

    case (index)
      0, 1, 2:
        if (transfer.rdata !== reg_model[index] && !(presetn_window(transfer.done_time) && transfer.rdata === saved_model[index]))
          fail($sformatf("register %03x read %08x, expected %08x", transfer.addr, transfer.rdata, reg_model[index]));
      3: begin
        if (transfer.rdata[31:4] != 0)
          fail($sformatf("STATUS read %08x, unused bits set", transfer.rdata));
        overflow_status_check(transfer.rdata[3], transfer.done_time);
        // The synchronizer shows a level from two to four pclk cycles before
        busy = segment_expect(0, transfer.done_time - 4.5 * PCLK_NS, transfer.done_time - 0.5 * PCLK_NS, 0);
        configured = segment_expect(1, transfer.done_time - 4.5 * PCLK_NS, transfer.done_time - 0.5 * PCLK_NS, UNKNOWN);
        if (busy != UNKNOWN && transfer.rdata[0] != busy[0])
          fail($sformatf("STATUS busy read %b, expected %0d", transfer.rdata[0], busy));
        if (configured != UNKNOWN && transfer.rdata[1] != configured[0])
          fail($sformatf("STATUS configured read %b, expected %0d", transfer.rdata[1], configured));
      end
      4: begin
        if (transfer.rdata[30:26] != 0)
          fail($sformatf("LIST_STATUS read %08x, unused bits set", transfer.rdata));
        list_status_check(transfer.rdata, transfer.done_time);
        overflow_follow(transfer.rdata, transfer.done_time);
      end
      5:
        if (transfer.rdata !== ID_WORD)
          fail($sformatf("ID read %08x, expected %08x", transfer.rdata, ID_WORD));
      default:
        if (transfer.rdata !== 32'h0)
          fail($sformatf("read of unmapped %03x returned %08x", transfer.addr, transfer.rdata));
    endcase
  endfunction

  function automatic void apb_drive();
    if (apb_random) begin
      apb_psel = $urandom_range(1, 0);
      apb_penable = $urandom_range(1, 0);
      apb_pwrite = $urandom_range(1, 0);
      apb_paddr = $urandom_range(12'h3F, 0);
      apb_pwdata = $urandom();
      return;
    end

    if (apb_phase == 0 && apb_queue.size() != 0) begin
      apb_current = apb_queue.pop_front();
      apb_phase = 1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_current.write;
      apb_paddr = apb_current.addr;
      apb_pwdata = apb_current.wdata;
    end
    else if (apb_phase == 2)
      apb_penable = 1'b1;
    else if (apb_phase == 0) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endfunction

  function automatic void apb_sample();
    sampled_pready = apb_pready;
    sampled_pslverr = apb_pslverr;
    sampled_prdata = apb_prdata;
    if (!apb_judge)
      return;
    if (apb_reset_active && $realtime - presetn_fall_time > 2.5 * PCLK_NS) begin
      if (sampled_pready !== 1'b0 || sampled_prdata !== 32'h0)
        fail($sformatf("pready %b, prdata %08x during presetn", sampled_pready, sampled_prdata));
    end
    if (apb_phase == 2 && !apb_reset_active && $realtime - presetn_rise_time > 3.5 * PCLK_NS && sampled_pready !== 1'b1)
      fail("APB wait state outside presetn");
  endfunction

  function automatic void apb_edge();
    if (apb_phase == 1)
      apb_phase = 2;
    else if (apb_phase == 2 && sampled_pready === 1'b1) begin
      apb_current.rdata = sampled_prdata;
      apb_current.slverr = sampled_pslverr === 1'b1;
      apb_current.done_time = $realtime;
      if (sampled_pslverr !== 1'b0 && sampled_pslverr !== 1'b1)
        fail("apb_pslverr is unknown");
      if (apb_judge)
        apb_check(apb_current);
      apb_phase = 0;
      apb_completed++;
    end
  endfunction

  task automatic apb_agent();
    forever begin
      @(negedge pclk);
      apb_drive();
      #(PCLK_NS * 0.4);
      apb_sample();
      @(posedge pclk);
      pclk_edge_time = $realtime;
      apb_edge();
    end
  endtask

  // APB ACCESS
  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit slverr);
    apb_transfer transfer;
    int unsigned id;

    transfer = new();
    transfer.write = write;
    transfer.addr = addr;
    transfer.wdata = wdata;
    id = apb_issued;
    apb_issued++;
    apb_queue.push_back(transfer);
    wait (apb_completed > id);
    rdata = transfer.rdata;
    slverr = transfer.slverr;
    if (write)
      last_write_time = transfer.done_time;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit slverr;
    apb_access(1, addr, data, rdata, slverr);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit slverr;
    apb_access(0, addr, 32'h0, data, slverr);
  endtask

  // The poller leaves one idle pclk cycle after each pair of reads
  task automatic apb_idle();
    waiting_for = "an idle APB";
    forever begin
      @(posedge pclk);
      #1;
      if (apb_queue.size() == 0 && apb_phase == 0)
        break;
    end
  endtask

  task automatic status_poller();
    bit [31:0] data;
    forever begin
      wait (poll_on);
      reg_read(ADDR_LIST_STATUS, data);
      reg_read(ADDR_STATUS, data);
      @(posedge pclk);
    end
  endtask

  // RESETS
  task automatic presetn_assert();
    int position;

    presetn = 1'b0;
    presetn_fall_time = $realtime;
    apb_reset_active = 1;
    saved_model = reg_model;
    saved_history_low = history_last > history_floor ? history_last : history_floor;
    reg_model[0] = RESET_THRESH;
    reg_model[1] = RESET_DECAY;
    reg_model[2] = RESET_LIMIT;

    // A status word in flight may still arrive after the cleared view
    position = history_word.size();
    while (position > 0 && history_kind[position - 1] == LIST_END && history_order[position - 1] > presetn_fall_time - INFLIGHT_NS) begin
      position--;
      history_due[position] = FOREVER_NS;
    end
    history_order.insert(position, presetn_fall_time);
    history_due.insert(position, FOREVER_NS);
    history_word.insert(position, 32'h0);
    history_kind.insert(position, APB_CLEARED);
    history_floor = position;
    history_last = position - 1;
    overflow_start(position);

    presetn_busy_segment = segment_add(0, presetn_fall_time, FOREVER_NS, UNKNOWN);
    presetn_configured_segment = segment_add(1, presetn_fall_time, FOREVER_NS, UNKNOWN);
  endtask

  task automatic presetn_release();
    presetn = 1'b1;
    presetn_rise_time = $realtime;
    apb_reset_active = 0;
    for (int i = history_kind.size() - 1; i >= 0; i--)
      if (history_kind[i] == APB_CLEARED) begin
        history_due[i] = presetn_rise_time + 6.0 * PCLK_NS;
        break;
      end
    busy_to[presetn_busy_segment] = presetn_rise_time + 5.0 * PCLK_NS;
    configured_to[presetn_configured_segment] = presetn_rise_time + 5.0 * PCLK_NS;
  endtask

  // Holds rst_n low for `length` clk edges and offers `after` from the first
  // cycle after it
  task automatic rst_pulse(int unsigned length, nms_job after);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length - 1) @(negedge clk);
    if (after != null)
      send_queue.push_back(after);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Random inputs from an unknown state, then both resets
  task automatic start_up();
    random_inputs = 1;
    apb_random = 1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20 + $urandom_range(20, 0)) @(posedge clk);

    @(negedge clk);
    rst_n = 1'b0;
    #(PCLK_NS * $urandom_range(9, 0) / 10.0);
    presetn_assert();
    repeat (2) @(posedge pclk);
    apb_random = 0;
    random_inputs = 0;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn_release();
    @(negedge clk);
    rst_n = 1'b1;
    apb_judge = 1;
    waiting_for = "s_axis_tready after the first reset";
    wait_ready();
  endtask

  task automatic wait_ready();
    @(posedge clk);
    while (await_ready || core_reset_active)
      @(posedge clk);
  endtask

  // LISTS
  nms_list lists[$];
  bit [15:0] programmed_thresh;
  bit [7:0] programmed_decay;
  bit [9:0] programmed_limit;

  task automatic load(string name);
    string message;
    int num_tiles;
    string path;

    path = {cases_dir, "/", name, ".txt"};
    message = load_lists(path, lists, num_tiles);
    if (message != "") begin
      fail(message);
      finish_run();
    end
    if (num_tiles != NUM_TILES) begin
      fail($sformatf("%s is for %0d tiles, the design has %0d", path, num_tiles, NUM_TILES));
      finish_run();
    end
  endtask

  function automatic longint list_cycles(nms_list list);
    return list.beats.size() + RANK0 + list.count * ROUND + 400;
  endfunction

  task automatic configure(bit [15:0] thresh, bit [7:0] decay, bit [9:0] limit);
    reg_write(ADDR_THRESH, {16'h0, thresh});
    reg_write(ADDR_DECAY, {24'h0, decay});
    reg_write(ADDR_LIMIT, {22'h0, limit});
    programmed_thresh = thresh;
    programmed_decay = decay;
    programmed_limit = limit;
  endtask

  function automatic bit programmed_for(nms_list list);
    return list.thresh == programmed_thresh && list.decay == programmed_decay && list.limit == programmed_limit;
  endfunction

  task automatic wait_time(real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // A written value is sure to apply from 10 pclk cycles after the write
  task automatic settle();
    wait_time(last_write_time + 10.0 * PCLK_NS);
  endtask

  function automatic nms_job send(nms_list list, bit hold_last);
    nms_job job;
    job = new(list);
    job.hold_last = hold_last;
    send_queue.push_back(job);
    return job;
  endfunction

  task automatic wait_first(nms_job job);
    waiting_for = {"first beat of ", job.list.name};
    while (!job.first_done && !job.abandoned)
      @(posedge clk);
  endtask

  task automatic wait_end(nms_job job);
    waiting_for = {"end of ", job.list.name};
    while (!job.ended && !job.abandoned)
      @(posedge clk);
  endtask

  task automatic wait_kept(nms_job job, int unsigned count);
    waiting_for = {"kept boxes of ", job.list.name};
    while (job.kept_seen < count && !job.ended && !job.abandoned)
      @(posedge clk);
  endtask

  // LIST_STATUS must come to show this list's word
  task automatic check_status(nms_job job);
    bit [31:0] data;
    waiting_for = {"LIST_STATUS of ", job.list.name};
    for (int i = 0; i < 40; i++) begin
      reg_read(ADDR_LIST_STATUS, data);
      if (data == job.status_word)
        return;
    end
    fail($sformatf("LIST_STATUS never showed %08x for %s", job.status_word, job.list.name));
  endtask

  // A list of one box, kept when the limit allows
  function automatic nms_list single_box(bit [9:0] limit, bit [15:0] thresh, int score = -1);
    nms_list list;
    bit [79:0] beat;

    list = new();
    beat = {$urandom(), $urandom(), $urandom()};
    beat[79:64] = score < 0 ? 16'($urandom_range(16'hFFFE, 0)) : 16'(score);
    list.name = $sformatf("one-box list %020x", beat);
    list.thresh = thresh;
    list.decay = RESET_DECAY;
    list.limit = limit;
    list.beats.push_back(beat);
    list.count = (limit != 0 && beat[79:64] >= thresh) ? 1 : 0;
    if (list.count == 1)
      list.kept.push_back({16'h0, beat});
    list.overflow = 0;
    return list;
  endfunction

  // A kept limit below the count ends the list at its first limit boxes,
  // which keep their ranks and scores.
  function automatic nms_list limited_list(nms_list list, bit [9:0] limit);
    nms_list result;

    result = new();
    result.name = $sformatf("%s under kept limit %0d", list.name, limit);
    result.thresh = list.thresh;
    result.decay = list.decay;
    result.limit = limit;
    result.beats = list.beats;
    result.count = limit < list.count ? limit : list.count;
    for (int r = 0; r < result.count; r++)
      result.kept.push_back(list.kept[r]);
    result.overflow = list.overflow;
    return result;
  endfunction

  // The list of most kept boxes
  function automatic nms_list longest_list();
    nms_list best;
    best = lists[0];
    foreach (lists[i])
      if (lists[i].count > best.count)
        best = lists[i];
    return best;
  endfunction

  // A list whose expectations hold under the reset configuration, or null
  function automatic nms_list reset_config_list();
    foreach (lists[i])
      if (lists[i].thresh == RESET_THRESH && lists[i].decay == RESET_DECAY && lists[i].count >= 2)
        if (lists[i].limit == RESET_LIMIT || (lists[i].count < lists[i].limit && lists[i].count <= RESET_LIMIT))
          return lists[i];
    return null;
  endfunction

  // FILE RUNS
  // Each list's status is read before the next list's tlast beat is offered.
  task automatic run_lists_checked();
    nms_job previous;
    nms_job job;

    previous = null;
    foreach (lists[i]) begin
      if (!programmed_for(lists[i])) begin
        if (previous != null)
          wait_first(previous);
        configure(lists[i].thresh, lists[i].decay, lists[i].limit);
        settle();
      end
      job = send(lists[i], previous != null);
      if (previous != null) begin
        wait_end(previous);
        check_status(previous);
        job.hold_last = 0;
      end
      previous = job;
    end
    wait_end(previous);
    check_status(previous);
  endtask

  // Lists back to back, each beat offered as early as it can be taken
  task automatic run_lists_streamed(ref nms_list batch[$], ref nms_job jobs[$]);
    nms_job previous;

    previous = null;
    foreach (batch[i]) begin
      if (!programmed_for(batch[i])) begin
        if (previous != null)
          wait_first(previous);
        configure(batch[i].thresh, batch[i].decay, batch[i].limit);
        settle();
      end
      previous = send(batch[i], 0);
      jobs.push_back(previous);
    end
    wait_end(previous);
    check_status(previous);
  endtask

  task automatic test_file(string name);
    longint cycles;

    load(name);
    cycles = 0;
    foreach (lists[i])
      cycles += list_cycles(lists[i]) + 200;
    watchdog_ns = cycles * clk_ns * 2.0 + 200000.0;
    start_up();
    poll_on = 1;
    run_lists_checked();
  endtask

  task automatic test_workload();
    nms_job jobs[$];
    longint cycles;
    int unsigned lag;
    int unsigned worst_lag;
    nms_job full;

    load("list_workload");
    cycles = 0;
    foreach (lists[i])
      cycles += list_cycles(lists[i]) + 200;
    watchdog_ns = cycles * clk_ns * 2.0 + 200000.0;
    start_up();
    poll_on = 1;
    run_lists_streamed(lists, jobs);

    worst_lag = 0;
    for (int i = 1; i < jobs.size(); i++) begin
      lag = jobs[i].last_cycle - jobs[i - 1].end_cycle - 1;
      if (lag > worst_lag)
        worst_lag = lag;
    end
    $display("lists %0d, latest tlast acceptance %0d cycles after the earliest allowed", jobs.size(), worst_lag);

    full = jobs[0];
    if (full.list.count < 256 || full.kept_cycles.size() < 256)
      fail("the workload does not start with a full list");
    else begin
      $display("FIGURE round_cycles %0d", full.kept_cycles[1] - full.kept_cycles[0]);
      $display("FIGURE full_list_cycles %0d", full.kept_cycles[255] - full.last_cycle);
    end
  endtask

  // APB RUN
  task automatic test_apb();
    bit [31:0] data;
    bit slverr;
    bit [31:0] patterns[$];
    bit [11:0] bad_addresses[$];
    nms_list list;
    nms_list batch;
    nms_list batch_lists[$];
    nms_job job;
    nms_job jobs[$];
    bit [15:0] thresh;
    bit [7:0] decay;
    bit [9:0] limit;
    bit [9:0] limits[$];

    load("list_basic");
    watchdog_ns = 2000000.0;
    foreach (lists[i])
      watchdog_ns += list_cycles(lists[i]) * clk_ns * 4.0;
    start_up();
    repeat (20) @(posedge pclk);

    // Reset values
    waiting_for = "register reads";
    reg_read(ADDR_THRESH, data);
    reg_read(ADDR_DECAY, data);
    reg_read(ADDR_LIMIT, data);
    reg_read(ADDR_LIST_STATUS, data);
    reg_read(ADDR_ID, data);
    reg_read(ADDR_STATUS, data);
    if (data != 32'h2)
      fail($sformatf("STATUS read %08x when idle and configured", data));

    // Every bit of every register
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
    for (int b = 0; b < 32; b++)
      patterns.push_back(32'h1 << b);
    foreach (patterns[p])
      for (int r = 0; r < 3; r++) begin
        reg_write(12'(r * 4), patterns[p]);
        reg_read(12'(r * 4), data);
      end

    // Address bits [1:0] are ignored
    reg_write(ADDR_THRESH | 12'h3, 32'h0000_1234);
    reg_read(ADDR_THRESH | 12'h1, data);
    reg_read(ADDR_ID | 12'h2, data);

    // Errors change nothing
    configure(16'h0BAD, 8'h5A, 10'h2A5);
    bad_addresses = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h104, 12'h108, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'hFF8};
    foreach (bad_addresses[i]) begin
      apb_access(1, bad_addresses[i], 32'hFFFF_FFFF, data, slverr);
      apb_access(0, bad_addresses[i], 32'h0, data, slverr);
    end
    apb_access(1, ADDR_STATUS, 32'hFFFF_FFFF, data, slverr);
    apb_access(1, ADDR_LIST_STATUS, 32'hFFFF_FFFF, data, slverr);
    apb_access(1, ADDR_ID, 32'hFFFF_FFFF, data, slverr);
    for (int r = 0; r < 6; r++)
      reg_read(12'(r * 4), data);

    // A write applies to a list started 10 pclk cycles after it
    list = longest_list();
    if (list.count == 0)
      fail("list_basic has no list that keeps a box");
    for (int r = 0; r < 3; r++) begin
      thresh = r == 0 ? ~list.thresh : list.thresh;
      decay = r == 1 ? list.decay ^ 8'hF0 : list.decay;
      limit = r == 2 ? 10'h0 : list.limit;
      configure(thresh, decay, limit);
      repeat (12) @(posedge pclk);
      reg_write(12'(r * 4), r == 0 ? list.thresh : r == 1 ? list.decay : list.limit);
      programmed_thresh = list.thresh;
      programmed_decay = list.decay;
      programmed_limit = list.limit;
      settle();
      job = send(list, 0);
      wait_end(job);
      if (job.first_time < last_write_time + 10.0 * PCLK_NS)
        fail("first beat taken too early after the write");
      check_status(job);
    end

    // Writes while a copy is in flight
    reg_write(ADDR_LIMIT, 32'h0);
    reg_write(ADDR_LIMIT, {22'h0, list.limit});
    reg_write(ADDR_THRESH, {16'h0, ~list.thresh});
    reg_write(ADDR_DECAY, {24'h0, list.decay ^ 8'h0F});
    reg_write(ADDR_THRESH, {16'h0, list.thresh});
    reg_write(ADDR_DECAY, {24'h0, list.decay});
    reg_read(ADDR_THRESH, data);
    reg_read(ADDR_STATUS, data);
    settle();
    job = send(list, 0);
    wait_end(job);
    check_status(job);
    repeat (30) @(posedge pclk);
    reg_read(ADDR_STATUS, data);
    if (data[2] !== 1'b0)
      fail("copy pending still set long after the last write");

    // Kept limits written while the list before runs
    limits = '{10'd4, 10'd9, 10'd3, 10'd6};
    batch_lists.delete();
    foreach (limits[i])
      batch_lists.push_back(limited_list(list, limits[i]));
    jobs.delete();
    run_lists_streamed(batch_lists, jobs);
    for (int i = 1; i < jobs.size(); i++)
      if (jobs[i].first_cycle >= jobs[i - 1].end_cycle)
        fail($sformatf("first beat of %s not taken while the list before ran", jobs[i].list.name));

    // Status reads across list ends
    poll_on = 1;
    jobs.delete();
    run_lists_streamed(lists, jobs);

    // One-box lists back to back under limits 0 and 1 crowd the status
    // snapshots, and are enough for the list tag to wrap
    for (int pass = 0; pass < 2; pass++) begin
      limit = pass;
      configure(16'h0, RESET_DECAY, limit);
      settle();
      for (int i = 0; i < 32; i++) begin
        batch = single_box(limit, 16'h0);
        job = send(batch, 0);
      end
      wait_end(job);
      repeat (30) @(posedge pclk);
      check_status(job);
    end

    // First beats next to the threshold
    // Each score is the threshold, one off it, or one bit away from it.
    thresh = 16'h5AA5;
    configure(thresh, RESET_DECAY, 10'h1);
    settle();
    job = send(single_box(10'h1, thresh, thresh), 0);
    job = send(single_box(10'h1, thresh, thresh - 16'h1), 0);
    job = send(single_box(10'h1, thresh, thresh + 16'h1), 0);
    for (int b = 0; b < 16; b++)
      job = send(single_box(10'h1, thresh, thresh ^ (16'h1 << b)), 0);
    wait_end(job);
    repeat (30) @(posedge pclk);
    check_status(job);

    // Busy during a long list
    poll_on = 0;
    configure(list.thresh, list.decay, list.limit);
    settle();
    job = send(list, 0);
    wait_first(job);
    wait_kept(job, 1);
    repeat (6) @(posedge pclk);
    if (!job.ended) begin
      reg_read(ADDR_STATUS, data);
      if (data[0] !== 1'b1 && job.end_cycle > cycle + 60)
        fail("busy read 0 during a long list");
    end
    wait_end(job);
    check_status(job);
  endtask

  // OVERFLOW RUN
  // The vector file, then the overflow seen bit of STATUS
  task automatic test_overflow();
    nms_list list;
    nms_list quick;
    nms_job job;
    bit [31:0] data;
    int unsigned lengths[$];

    load("list_overflow");
    list = null;
    foreach (lists[i])
      if (lists[i].overflow && list == null)
        list = lists[i];
    watchdog_ns = 3000000.0;
    foreach (lists[i])
      watchdog_ns += list_cycles(lists[i]) * clk_ns * 2.0;
    if (list != null)
      watchdog_ns += list_cycles(list) * clk_ns * 20.0;
    start_up();
    poll_on = 1;
    run_lists_checked();
    if (list == null) begin
      fail("list_overflow has no list with overflow");
      return;
    end
    poll_on = 0;
    apb_idle();
    reg_read(ADDR_STATUS, data);

    // Set by the word, read once
    configure(list.thresh, list.decay, list.limit);
    settle();
    job = send(list, 0);
    wait_end(job);
    check_status(job);
    reg_read(ADDR_STATUS, data);
    if (data[3] !== 1'b1)
      fail("overflow seen clear after a word with overflow");
    reg_read(ADDR_STATUS, data);
    if (data[3] !== 1'b0)
      fail("overflow seen still set after a read of STATUS");

    // Held across lists without overflow
    job = send(list, 0);
    wait_end(job);
    check_status(job);
    for (int i = 0; i < 2; i++) begin
      job = send(single_box(list.limit, list.thresh), 0);
      wait_end(job);
      check_status(job);
    end
    reg_read(ADDR_STATUS, data);
    if (data[3] !== 1'b1)
      fail("overflow seen not held across two lists without overflow");
    reg_read(ADDR_STATUS, data);
    if (data[3] !== 1'b0)
      fail("overflow seen still set after a read of STATUS");

    // Set in the access phase of a read
    // For a given phase of the list end to pclk the capture comes a fixed
    // number of pclk edges later, so one of the two parities of back-to-back
    // reads has an access phase on it. That number steps once inside a pclk
    // cycle, so at least two of three phase windows a third of a cycle apart
    // hold it for both of their runs.
    quick = limited_list(list, 1);
    configure(quick.thresh, quick.decay, quick.limit);
    settle();
    for (int step = 0; step < 6; step++)
      overflow_landing(quick, 0.5 + (step / 2) * PCLK_NS / 3.0, step % 2);

    // rst_n alone leaves the bit
    lengths = '{9, 70};
    foreach (lengths[i]) begin
      job = send(quick, 0);
      wait_end(job);
      check_status(job);
      rst_pulse(lengths[i], null);
      waiting_for = "s_axis_tready after rst_n";
      wait_ready();
      repeat (10) @(posedge pclk);
      reg_read(ADDR_STATUS, data);
      if (data[3] !== 1'b1)
        fail($sformatf("overflow seen cleared by rst_n of %0d cycles", lengths[i]));
    end

    // presetn clears it
    // The word is left to settle first, so that the history holds nothing
    // in flight that could set the bit again after the reset.
    job = send(quick, 0);
    wait_end(job);
    check_status(job);
    wait_time(cycle_time(job.end_cycle) + STALE_NS);
    apb_idle();
    presetn_assert();
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn_release();
    programmed_thresh = RESET_THRESH;
    programmed_decay = RESET_DECAY;
    programmed_limit = RESET_LIMIT;
    reg_read(ADDR_STATUS, data);
    if (data[3] !== 1'b0)
      fail("overflow seen still set after presetn");
  endtask

  // One word with overflow lands under back-to-back STATUS reads. Its list
  // ends `phase` ns into a pclk cycle, and the reads complete at every other
  // pclk edge, starting `parity` edges after the first one that follows the
  // end. Exactly one read may return the bit.
  task automatic overflow_landing(nms_list list, real phase, int parity);
    nms_job job;
    real end_time;
    real offset;
    real first_read;
    int unsigned last_cycle;
    apb_transfer reads[$];
    apb_transfer transfer;
    int unsigned ones;

    job = send(list, 1);
    waiting_for = {"held tlast beat of ", list.name};
    while (!(current == job && beat_index == list.beats.size() - 1))
      @(posedge clk);

    // Let the tlast beat go where the list ends in the phase window
    forever begin
      @(posedge clk);
      #(clk_ns / 8.0);
      last_cycle = cycle + 1;
      end_time = cycle_time(last_cycle + RANK0 + list.count * ROUND);
      offset = end_time - pclk_edge_time;
      offset -= PCLK_NS * $rtoi(offset / PCLK_NS);
      if (offset >= phase && offset < phase + clk_ns)
        break;
    end
    job.hold_last = 0;
    while (!job.last_done)
      @(posedge clk);
    if (job.last_cycle != last_cycle)
      fail($sformatf("tlast beat of %s taken at cycle %0d, offered for %0d, so the phase sweep is off", list.name, job.last_cycle, last_cycle));

    first_read = end_time + PCLK_NS - offset + (parity - 4) * PCLK_NS;
    if (first_read - 1.8 * PCLK_NS < $realtime)
      fail("no time to line up the STATUS reads");
    wait_time(first_read - 1.8 * PCLK_NS);
    for (int i = 0; i < 18; i++) begin
      transfer = new();
      transfer.write = 0;
      transfer.addr = ADDR_STATUS;
      reads.push_back(transfer);
      apb_queue.push_back(transfer);
      apb_issued++;
    end
    waiting_for = "STATUS reads over the overflow word";
    wait (apb_completed == apb_issued);

    ones = 0;
    foreach (reads[i]) begin
      ones += reads[i].rdata[3];
      if (reads[i].done_time < first_read + 2 * i * PCLK_NS - 0.01 || reads[i].done_time > first_read + 2 * i * PCLK_NS + 0.01)
        fail($sformatf("STATUS read %0d done at %0.3f ns, not back to back", i, reads[i].done_time));
    end
    if (ones != 1)
      fail($sformatf("the overflow word of %s was reported by %0d reads", list.name, ones));
    wait_end(job);
    check_status(job);
  endtask

  // CORE RESET RUN
  task automatic test_reset_core();
    nms_list list;
    nms_list single;
    nms_job job;
    nms_job after;
    bit [31:0] data;
    int unsigned at;

    load("list_basic");
    list = longest_list();
    watchdog_ns = 1000000.0 + list_cycles(list) * clk_ns * 8.0;
    start_up();
    poll_on = 1;
    if (list.count == 0)
      fail("list_basic has no list that keeps a box");

    // Mid-list at minimum length, the next list started as tready rises
    configure(list.thresh, list.decay, list.limit);
    settle();
    job = send(list, 0);
    wait_first(job);
    while (!job.last_done)
      @(posedge clk);
    at = job.last_cycle + RANK0 + 1 + $urandom_range(ROUND - 2 * GRACE, 0);
    while (cycle + 1 < at)
      @(negedge clk);
    after = new(list);
    rst_pulse(9, after);
    wait_end(after);
    if (after.first_cycle != ready_cycle)
      fail($sformatf("first beat after rst_n taken at cycle %0d, tready rose at %0d", after.first_cycle, ready_cycle));
    if (after.tag != 0)
      fail("list after rst_n not given tag 0");
    check_status(after);

    // Long reset mid-list with status reads and a write inside it
    job = send(list, 0);
    wait_kept(job, 1);
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge pclk);
    reg_read(ADDR_STATUS, data);
    if (data[1:0] !== 2'b00)
      fail($sformatf("STATUS read %08x during rst_n", data));
    reg_read(ADDR_LIST_STATUS, data);
    if (data !== after.status_word)
      fail($sformatf("LIST_STATUS read %08x during rst_n, last delivered %08x", data, after.status_word));
    configure(16'h0, RESET_DECAY, 10'h1);
    repeat (3) @(posedge pclk);
    reg_read(ADDR_STATUS, data);
    if (data[2] !== 1'b1)
      fail("copy pending clear while the core is in reset");
    single = single_box(10'h1, 16'h0);
    job = send(single, 0);
    repeat (10) @(posedge pclk);
    reg_read(ADDR_STATUS, data);
    if (data[2] !== 1'b1)
      fail("copy pending clear while the core is in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_end(job);
    check_status(job);
    repeat (30) @(posedge pclk);
    reg_read(ADDR_STATUS, data);
    if (data[2:1] !== 2'b01)
      fail($sformatf("STATUS read %08x long after rst_n", data));
  endtask

  // APB RESET RUN
  task automatic test_reset_apb();
    nms_list list;
    nms_list fitting;
    nms_list single;
    nms_job job;
    nms_job after;
    bit [31:0] data;
    bit [31:0] read_data;
    bit slverr;

    load("list_basic");
    list = longest_list();
    fitting = reset_config_list();
    watchdog_ns = 1000000.0 + list_cycles(list) * clk_ns * 8.0;
    start_up();
    poll_on = 1;

    // Mid-list at minimum length with reads in flight
    configure(list.thresh, list.decay, list.limit);
    settle();
    job = send(list, 0);
    wait_first(job);
    configure(16'hFFFF, 8'h05, 10'h0);
    repeat (12) @(posedge pclk);
    wait_kept(job, 1);
    #(PCLK_NS * $urandom_range(99, 0) / 100.0);
    presetn_assert();
    repeat (4) @(posedge pclk);
    fork
      apb_access(0, ADDR_LIMIT, 32'h0, read_data, slverr);
    join_none
    @(negedge pclk);
    presetn_release();
    programmed_thresh = RESET_THRESH;
    programmed_decay = RESET_DECAY;
    programmed_limit = RESET_LIMIT;
    poll_on = 0;
    apb_idle();
    reg_read(ADDR_LIST_STATUS, data);
    if (!job.ended && data !== 32'h0)
      fail($sformatf("LIST_STATUS read %08x after presetn, before the next list end", data));
    poll_on = 1;
    wait_end(job);
    check_status(job);

    // The core holds the reset values
    wait_time(presetn_rise_time + 14.0 * PCLK_NS);
    single = single_box(RESET_LIMIT, RESET_THRESH);
    after = send(single, 0);
    wait_end(after);
    check_status(after);
    if (fitting != null) begin
      after = send(fitting, 0);
      wait_end(after);
      check_status(after);
    end
  endtask

  // BOTH RESETS
  // presetn falls `offset` x 4.1 ns after a write and rst_n at the next
  // falling clk edge. Each is released on its own.
  task automatic both_pulse(int offset, int unsigned core_length, nms_list list);
    nms_list single;
    nms_job job;
    nms_job first;
    nms_job second;
    bit [31:0] data;

    if (list != null) begin
      configure(list.thresh, list.decay, list.limit);
      settle();
      job = send(list, 0);
      wait_first(job);
      while (!job.last_done)
        @(posedge clk);
    end
    reg_write(ADDR_LIMIT, 32'h1);
    reg_write(ADDR_THRESH, 32'hFFFF);
    wait_time(last_write_time + offset * 4.1);

    presetn_assert();
    programmed_thresh = RESET_THRESH;
    programmed_decay = RESET_DECAY;
    programmed_limit = RESET_LIMIT;

    // The copy in flight may land first, so this list is kept either way
    single = single_box(10'h1, 16'hFFFF, 16'hFFFF);
    first = new(single);
    fork
      rst_pulse(core_length, first);
    join_none
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn_release();
    wait_end(first);
    if (first.tag != 0)
      fail("list after both resets not given tag 0");

    // Reset values apply 10 pclk cycles after their copy
    wait_time(presetn_rise_time + 14.0 * PCLK_NS);
    single = single_box(RESET_LIMIT, RESET_THRESH);
    second = send(single, 0);
    wait_end(second);
    check_status(second);
    reg_read(ADDR_LIMIT, data);
  endtask

  task automatic test_reset_both();
    nms_list list;

    load("list_basic");
    list = longest_list();
    watchdog_ns = 1000000.0 + list_cycles(list) * clk_ns * 8.0;
    start_up();
    poll_on = 1;
    both_pulse(0, 9, list);
    both_pulse(1, 70, list);
    both_pulse(2, 9, null);
    both_pulse(3, 70, null);
  endtask

  // RESET SWEEPS
  // Minimum-length resets at successive positions across a configuration
  // copy and across a status snapshot.
  task automatic test_reset_sweep();
    nms_list list;
    nms_list single;
    nms_job job;
    nms_job after;
    bit [31:0] data;
    bit [31:0] read_data;
    bit slverr;
    bit [9:0] limit;

    load("list_basic");
    list = longest_list();
    watchdog_ns = 4000000.0 + list_cycles(list) * clk_ns * 8.0;
    start_up();
    poll_on = 1;

    // rst_n across a copy, one clk cycle a step
    for (int unsigned offset = 0; offset < 56; offset++) begin
      limit = offset % 2;
      if (offset % 3 == 0)
        reg_write(ADDR_THRESH, 32'h0);
      reg_write(ADDR_LIMIT, {22'h0, limit});
      wait_time(last_write_time);
      repeat (offset) @(posedge clk);
      single = single_box(limit, 16'h0);
      job = new(single);
      rst_pulse(9, job);
      wait_end(job);
      if (job.tag != 0)
        fail("list after rst_n not given tag 0");
      check_status(job);
    end

    // rst_n across a snapshot
    configure(16'h0, RESET_DECAY, 10'h0);
    settle();
    for (int unsigned offset = 0; offset < 48; offset++) begin
      single = single_box(10'h0, 16'h0);
      job = send(single, 0);
      wait_end(job);
      while (cycle < job.end_cycle + offset)
        @(negedge clk);
      single = single_box(10'h0, 16'h0);
      after = new(single);
      rst_pulse(9, after);
      wait_end(after);
      check_status(after);
    end

    // presetn across a copy, 3.3 ns a step
    for (int offset = 0; offset < 24; offset++) begin
      poll_on = offset % 4 == 0;
      apb_idle();
      reg_write(ADDR_LIMIT, 32'h0);
      if (offset % 3 == 0)
        reg_write(ADDR_THRESH, 32'hFFFF);
      wait_time(last_write_time + offset * 3.3);
      presetn_assert();
      repeat (4) @(posedge pclk);
      if (offset % 2 == 0)
        fork
          apb_access(0, ADDR_LIMIT, 32'h0, read_data, slverr);
        join_none
      @(negedge pclk);
      presetn_release();
      if (offset % 2 == 1) begin
        apb_access(1, ADDR_DECAY, 32'h11, read_data, slverr);
        reg_read(ADDR_DECAY, data);
      end
      apb_idle();
      wait_time(presetn_rise_time + 14.0 * PCLK_NS);
      single = single_box(RESET_LIMIT, RESET_THRESH);
      job = send(single, 0);
      wait_end(job);
      check_status(job);
    end
    poll_on = 1;

    // presetn across a snapshot
    for (int offset = 0; offset < 16; offset++) begin
      single = single_box(RESET_LIMIT, RESET_THRESH);
      job = send(single, 0);
      wait_end(job);
      wait_time(cycle_time(job.end_cycle) + offset * 3.3);
      presetn_assert();
      repeat (4) @(posedge pclk);
      @(negedge pclk);
      presetn_release();
      reg_read(ADDR_LIST_STATUS, data);
      wait_time(presetn_rise_time + 14.0 * PCLK_NS);
    end
    single = single_box(RESET_LIMIT, RESET_THRESH);
    job = send(single, 0);
    wait_end(job);
    check_status(job);

    // Both across a copy
    for (int offset = 0; offset < 20; offset++)
      both_pulse(offset, offset % 2 == 0 ? 9 : 70, offset % 5 == 0 ? list : null);
  endtask

  // END OF RUN
  task automatic finish_run();
    poll_on = 0;
    if (expect_cycle.size() != 0)
      fail($sformatf("%0d kept boxes still expected at the end", expect_cycle.size()));
    $display("%0d lists ended, %0d kept boxes and %0d APB transfers checked", lists_ended, kept_checked, apb_completed);
    $display("LATENCY TABLE %0d kept boxes checked against t + %0d + rank x %0d, %0d off it", table_checked, table_a, table_l, table_missed);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic watchdog();
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns, waiting for %s", watchdog_ns, waiting_for));
    finish_run();
  endtask

  // MAIN
  initial begin
    int unsigned clk_ps;

    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = 80'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 5'h0;
    errors = 0;
    cycle = 0;
    edge_time = 0.0;
    watchdog_ns = 0.0;
    waiting_for = "start";
    current = null;
    running_job = null;
    gap_left = 0;
    beat_offered = 0;
    beat_taken = 0;
    running = 0;
    tags_accepted = 0;
    lists_done = 0;
    lists_ended = 0;
    kept_checked = 0;
    table_checked = 0;
    table_missed = 0;
    foreach (tag_jobs[i])
      tag_jobs[i] = null;
    judge = 0;
    first_reset_seen = 0;
    judge_from = 0;
    core_reset_active = 0;
    core_reset_cycle = 0;
    await_ready = 0;
    ready_cycle = 0;
    grace_until = 0;
    history_last = -1;
    history_floor = 0;
    apb_issued = 0;
    apb_completed = 0;
    apb_phase = 0;
    apb_random = 0;
    apb_judge = 0;
    apb_reset_active = 0;
    presetn_fall_time = 0.0;
    presetn_rise_time = 0.0;
    last_write_time = 0.0;
    poll_on = 0;
    programmed_thresh = RESET_THRESH;
    programmed_decay = RESET_DECAY;
    programmed_limit = RESET_LIMIT;
    random_inputs = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", clk_ns))
      clk_ns = 0.833;
    if (!$value$plusargs("table_a=%d", table_a))
      table_a = TABLE_A;
    if (!$value$plusargs("table_l=%d", table_l))
      table_l = TABLE_L;
    gaps = test_name inside {"basic", "edge", "overflow", "apb", "reset_apb"};
    if ($test$plusargs("gaps"))
      gaps = 1;
    if ($test$plusargs("nogaps"))
      gaps = 0;
    clk_ps = $rtoi(clk_ns * 1000.0 + 0.5);

    // CLOCKS AND AGENTS
    fork
      forever begin
        #((clk_ps - clk_ps / 2) / 1000.0);
        clk = 1'b1;
        #((clk_ps / 2) / 1000.0);
        clk = 1'b0;
      end
      begin
        #3.3;
        forever begin
          #(PCLK_NS / 2.0);
          pclk = 1'b1;
          #(PCLK_NS / 2.0);
          pclk = 1'b0;
        end
      end
      stream_agent();
      apb_agent();
      status_poller();
      watchdog();
    join_none

    $display("test %s, clk %0.3f ns, pclk %0.1f ns, %0d tiles, gaps %0d", test_name, clk_ns, PCLK_NS, NUM_TILES, gaps);
    case (test_name)
      "workload": test_workload();
      "basic": test_file("list_basic");
      "full": test_file("list_full");
      "edge": test_file("list_edge");
      "overflow": test_overflow();
      "limit": test_file("list_limit");
      "geometry": test_file("list_geometry");
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      default: fail({"unknown test ", test_name});
    endcase
    poll_on = 0;
    apb_idle();
    repeat (40) @(posedge pclk);
    finish_run();
  end

endmodule
