`timescale 1ns/1ps

// Reset figures of ponderosa_nms measured at the ports, one case a run.
module nms_reset_figures_tb;
  import nms_pkg::*;

  localparam int CLK_PS = 833;
  localparam int PCLK_PS = 10000;
  localparam real PCLK_NS = 10.0;
  localparam int FIRST_EDGE_PS = CLK_PS - CLK_PS / 2;
  localparam int CORE_RESET_CYCLES = 9;
  localparam int APB_RESET_CYCLES = 4;
  localparam int REACH = 8;                 // edges from c0 to a quiet core port, with a margin
  localparam int TABLE_A = 12;              // the interface's latency table
  localparam int TABLE_L = 106;
  localparam int CAPACITY = 64 * NUM_TILES;
  localparam int READY_LIMIT = 1000;        // clk cycles
  localparam int POLL_LIMIT = 40;
  localparam int READ_WINDOW = 40;          // pclk cycles of LIST_STATUS reads after a release
  localparam int CROSSING_PCLK = 10;        // pclk cycles after e1 in which the status word crosses
  localparam real STATUS_WAIT_NS = 250.0;   // a list status word has landed by then
  localparam longint EVENT_PS = 2000000;    // where the resets of a case start
  localparam longint MARGIN_PS = 100;       // least distance of a reset edge from a clock edge

  localparam bit [11:0] ADDR_THRESH = 12'h000;
  localparam bit [11:0] ADDR_DECAY = 12'h004;
  localparam bit [11:0] ADDR_LIMIT = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_LIST_STATUS = 12'h010;

  localparam bit [15:0] RESET_THRESH = 16'h0000;
  localparam bit [7:0] RESET_DECAY = 8'h20;
  localparam bit [9:0] RESET_LIMIT = 10'h100;

  // Written configuration of the ready cases, which keeps 3 of the 6 boxes
  // of their list where the reset values keep all 6
  localparam bit [15:0] WRITTEN_THRESH = 16'h8000;
  localparam bit [7:0] WRITTEN_DECAY = 8'h10;
  localparam bit [9:0] WRITTEN_LIMIT = 10'd3;

  // The list status cases run lists of 3 boxes under KEPT_LIMIT 2
  localparam bit [9:0] STATUS_LIMIT = 10'd2;
  localparam int STATUS_KEPT = 2;

  // PORTS
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [BOX_BITS+SCORE_BITS-1:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire m_kept_valid;
  wire [TAG_BITS+RANK_BITS+SCORE_BITS+BOX_BITS-1:0] m_kept_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  wire [TOP_CHAINS-1:0] scan_out;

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

  // LISTS
  class reset_list;
    string name;
    bit [79:0] beats[$];
    bit [95:0] kept[$];          // expected words in rank order, tag 0
    int count;
    bit overflow;
    string config_name;
    bit accepted;
    int first_cycle;
    int last_cycle;
    int end_cycle;
    int kept_seen;
    int kept_right;

    function new(string name);
      this.name = name;
      first_cycle = -1;
      last_cycle = -1;
      end_cycle = -1;
    endfunction

    // With no two boxes overlapping every survivor keeps its input score,
    // so rank order is score order.
    function void expect_under(bit [15:0] thresh, bit [9:0] limit);
      bit [79:0] survivors[$];
      int best;

      kept.delete();
      overflow = 0;
      foreach (beats[i])
        if (beats[i][79:64] >= thresh) begin
          if (survivors.size() < CAPACITY)
            survivors.push_back(beats[i]);
          else
            overflow = 1;
        end
      while (kept.size() < limit && survivors.size() != 0) begin
        best = 0;
        foreach (survivors[i])
          if (survivors[i][79:64] > survivors[best][79:64])
            best = i;
        kept.push_back({6'd0, 10'(kept.size()), survivors[best]});
        survivors.delete(best);
      end
      count = kept.size();
    endfunction
  endclass

  // Box n lies on its own point of a 400-unit grid, far from every other
  function automatic bit [63:0] grid_box(int index);
    bit [13:0] x;
    bit [13:0] y;
    x = 14'(-8000 + (index % 40) * 400);
    y = 14'(-6000 + (index / 40) * 400);
    return {4'(index % 16), 12'((index * 37) % 4096), 10'd20, 10'd10, y, x};
  endfunction

  function automatic reset_list make_list(string name, int size, bit [15:0] top_score, bit [15:0] step);
    reset_list list;
    list = new(name);
    for (int i = 0; i < size; i++)
      list.beats.push_back({16'(top_score - i * step), grid_box(i)});
    return list;
  endfunction

  // RUN STATE
  string test_name;
  string case_label;
  string first_error;
  string verdicts;
  string notes;
  string results;
  int errors;
  real watchdog_ns;
  int pclk_phase_ps;
  int cycle;                     // number of the last clk edge

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 20)
      $error("FIGURES at %0.3f ns, clk edge %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void verdict(string message);
    fail(message);
    verdicts = verdicts == "" ? message : {verdicts, "; ", message};
  endfunction

  function automatic void note(string text);
    notes = notes == "" ? text : {notes, "; ", text};
  endfunction

  // Measured values, as name=value for the table
  function automatic void result(string name, string value);
    results = results == "" ? {name, "=", value} : {results, " ", name, "=", value};
  endfunction

  task automatic finish_case();
    if (errors == 0) begin
      $display("FIGURES RESULT %s %s", case_label, results);
      $display("FIGURES CASE %s %s PASS: %s", test_name, case_label, notes);
    end
    else begin
      $display("FIGURES CASE %s %s FAIL: %s (%0d errors); %s", test_name, case_label,
               verdicts == "" ? first_error : verdicts, errors, notes);
      $error("FIGURES CASE %s %s FAIL", test_name, case_label);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #((CLK_PS - CLK_PS / 2) / 1000.0);
      clk = 1'b1;
      #((CLK_PS / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    real phase_ns;
    pclk = 1'b0;
    if (!$value$plusargs("pclk_phase_ns=%f", phase_ns))
      phase_ns = 3.7;
    pclk_phase_ps = int'(phase_ns * 1000.0);
    #(pclk_phase_ps / 1000.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until_ps(longint at);
    if (at > now_ps())
      #((at - now_ps()) / 1000.0);
  endtask

  // Time of clk edge c, the first edge being 1
  function automatic longint edge_ps(int c);
    return FIRST_EDGE_PS + longint'(c - 1) * CLK_PS;
  endfunction

  // Last clk edge at or before a time
  function automatic int edge_at_or_before(longint at);
    return int'((at - FIRST_EDGE_PS) / CLK_PS) + 1;
  endfunction

  function automatic longint clk_margin_ps(longint at);
    longint phase;
    phase = (at - FIRST_EDGE_PS) % CLK_PS;
    if (phase < 0)
      phase += CLK_PS;
    return phase < CLK_PS - phase ? phase : CLK_PS - phase;
  endfunction

  function automatic longint pclk_margin_ps(longint at);
    longint phase;
    phase = (at - pclk_phase_ps) % PCLK_PS;
    if (phase < 0)
      phase += PCLK_PS;
    return phase < PCLK_PS - phase ? phase : PCLK_PS - phase;
  endfunction

  // First pclk rising edge at or after a time
  function automatic longint pclk_edge_from(longint at);
    longint cycles;
    cycles = (at - pclk_phase_ps + PCLK_PS - 1) / PCLK_PS;
    return pclk_phase_ps + cycles * PCLK_PS;
  endfunction

  // Every pclk edge, rising or falling, from from_ps to to_ps must stay clear
  // of the clk edges, because a signal that crosses at a shared edge races
  // in the simulator.
  function automatic void check_crossings(longint from_ps, longint to_ps);
    longint at;
    longint least;
    longint least_at;
    least = CLK_PS;
    least_at = -1;
    at = pclk_edge_from(from_ps) - PCLK_PS / 2;
    if (at < from_ps)
      at += PCLK_PS / 2;
    for (; at <= to_ps; at += PCLK_PS / 2)
      if (clk_margin_ps(at) < least) begin
        least = clk_margin_ps(at);
        least_at = at;
      end
    if (least < MARGIN_PS)
      verdict($sformatf("case: the pclk edge at %0d ps lies %0d ps from a clk edge", least_at, least));
    result("least_margin_ps", $sformatf("%0d", least));
  endfunction

  function automatic string pclk_cycles(longint span_ps);
    return $sformatf("%0.3f", real'(span_ps) / PCLK_PS);
  endfunction

  // STREAM STATE
  reset_list send_queue[$];
  reset_list current;
  int beat_index;
  bit offering;
  bit [15:0] core_thresh;        // configuration the next list is expected to run with
  bit [9:0] core_limit;
  string core_config_name;

  event sampled;
  bit judge;
  bit core_reset_seen;
  bit core_in_reset;
  int core_low_cycle;            // c0, the first edge that samples rst_n low
  int core_high_cycle;           // the first edge that samples rst_n high again
  int quiet_after;
  bit await_ready;
  int ready_cycle;               // the first edge that samples s_axis_tready high after a reset
  int tags_accepted;
  reset_list tag_lists[64];

  int expect_cycle[$];
  bit [95:0] expect_word[$];
  reset_list expect_list[$];

  function automatic void core_reset_fall(int c);
    core_in_reset = 1;
    core_reset_seen = 1;
    core_low_cycle = c;
    tags_accepted = 0;
    for (int i = expect_cycle.size() - 1; i >= 0; i--)
      if (expect_cycle[i] >= c + quiet_after) begin
        expect_cycle.delete(i);
        expect_word.delete(i);
        expect_list.delete(i);
      end
  endfunction

  function automatic void list_taken(reset_list list, int c);
    int tag;

    tag = tags_accepted % 64;
    tags_accepted++;
    list.expect_under(core_thresh, core_limit);
    list.config_name = core_config_name;
    list.accepted = 1;
    list.last_cycle = c;
    list.end_cycle = c + TABLE_A + list.count * TABLE_L;
    tag_lists[tag] = list;
    foreach (list.kept[r]) begin
      expect_cycle.push_back(c + TABLE_A + r * TABLE_L);
      expect_word.push_back({6'(tag), list.kept[r][89:0]});
      expect_list.push_back(list);
    end
  endfunction

  // STREAM MONITOR
  // Outputs are sampled at the rising edge, before the registers behind
  // them load.
  always @(posedge clk) begin
    logic ready;
    logic valid;
    logic [95:0] data;
    bit taken;
    bit in_reach;
    bit quiet;

    cycle++;
    ready = s_axis_tready;
    valid = m_kept_valid;
    data = m_kept_data;

    if (rst_n === 1'b0 && !core_in_reset)
      core_reset_fall(cycle);
    if (rst_n === 1'b1 && core_in_reset) begin
      core_in_reset = 0;
      core_high_cycle = cycle;
      await_ready = 1;
    end
    if (core_reset_seen && !judge && cycle >= core_low_cycle + quiet_after)
      judge = 1;

    in_reach = core_reset_seen && cycle < core_low_cycle + quiet_after;
    quiet = core_reset_seen && !in_reach && (core_in_reset || await_ready);
    if (quiet && !core_in_reset && ready === 1'b1) begin
      await_ready = 0;
      ready_cycle = cycle;
      quiet = 0;
    end

    // Beats
    taken = 0;
    if (judge && !in_reach) begin
      if (ready !== 1'b0 && ready !== 1'b1)
        fail($sformatf("s_axis_tready is %b", ready));
      else if (quiet && ready === 1'b1)
        fail($sformatf("s_axis_tready high at c0 + %0d", cycle - core_low_cycle));
      taken = offering && current != null && s_axis_tvalid === 1'b1 && ready === 1'b1;
    end
    if (taken) begin
      if (beat_index == 0)
        current.first_cycle = cycle;
      if (beat_index == current.beats.size() - 1) begin
        list_taken(current, cycle);
        current = null;
      end
      else
        beat_index++;
    end

    // Kept boxes
    if (valid === 1'b1 && !$isunknown(data) && tag_lists[data[95:90]] != null)
      tag_lists[data[95:90]].kept_seen++;
    while (expect_cycle.size() != 0 && expect_cycle[0] < cycle) begin
      void'(expect_cycle.pop_front());
      void'(expect_word.pop_front());
      void'(expect_list.pop_front());
    end
    if (judge) begin
      if (valid !== 1'b0 && valid !== 1'b1)
        fail($sformatf("m_kept_valid is %b", valid));
      else if (expect_cycle.size() != 0 && expect_cycle[0] == cycle) begin
        if (valid !== 1'b1) begin
          if (!in_reach)
            fail($sformatf("%s rank %0d missing at edge %0d", expect_list[0].name, expect_word[0][89:80], cycle));
        end
        else if (data !== expect_word[0])
          fail($sformatf("%s rank %0d: saw %024x, expected %024x", expect_list[0].name, expect_word[0][89:80], data, expect_word[0]));
        else
          expect_list[0].kept_right++;
      end
      else if (valid === 1'b1)
        fail($sformatf("kept word %024x at edge %0d, none due", data, cycle));
      if (valid !== 1'b1 && data !== '0)
        fail($sformatf("m_kept_data %024x with m_kept_valid low at edge %0d", data, cycle));
    end
    -> sampled;
  end

  // STREAM DRIVER
  function automatic void stream_drive();
    if (current == null && offering && send_queue.size() != 0) begin
      current = send_queue.pop_front();
      beat_index = 0;
    end
    if (offering && current != null) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = current.beats[beat_index];
      s_axis_tlast = beat_index == current.beats.size() - 1;
    end
    else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
    end
  endfunction

  always @(negedge clk)
    stream_drive();

  task automatic wait_cycle(int c);
    while (cycle < c)
      @(sampled);
  endtask

  task automatic wait_ready(string after);
    int limit;
    limit = cycle + READY_LIMIT;
    while ((await_ready || core_in_reset) && cycle < limit)
      @(sampled);
    if (await_ready || core_in_reset) begin
      verdict($sformatf("s_axis_tready did not rise within %0d clk cycles after %s", READY_LIMIT, after));
      finish_case();
    end
  endtask

  task automatic wait_taken(reset_list list);
    int limit;
    limit = cycle + READY_LIMIT + 4 * list.beats.size();
    while (!list.accepted && cycle < limit)
      @(sampled);
    if (!list.accepted) begin
      verdict($sformatf("%s not taken by edge %0d", list.name, cycle));
      finish_case();
    end
  endtask

  task automatic wait_end(reset_list list);
    wait_cycle(list.end_cycle + 1);
  endtask

  // Offers a list so that its tlast beat is taken at edge t, one beat an
  // edge before it
  task automatic offer_ending_at(reset_list list, int t);
    wait_cycle(t - list.beats.size());
    @(negedge clk);
    send_queue.push_back(list);
    offering = 1;
    stream_drive();
    wait_taken(list);
    offering = 0;
    if (list.last_cycle != t)
      verdict($sformatf("case: the tlast beat of %s was taken at edge %0d, not at %0d", list.name, list.last_cycle, t));
  endtask

  function automatic string kept_note(reset_list list);
    return $sformatf("%s: %0d of %0d boxes kept, %0d of them as expected, %0d expected under %s",
                     list.name, list.kept_seen, list.beats.size(), list.kept_right, list.count, list.config_name);
  endfunction

  function automatic void judge_kept(reset_list list);
    if (list.kept_seen != list.count || list.kept_right != list.count)
      verdict(kept_note(list));
    else
      note(kept_note(list));
  endfunction

  function automatic void expect_config(bit [15:0] thresh, bit [9:0] limit, string name);
    core_thresh = thresh;
    core_limit = limit;
    core_config_name = name;
  endfunction

  // APB AGENT
  bit apb_queue_write[$];
  bit [11:0] apb_queue_addr[$];
  bit [31:0] apb_queue_data[$];
  int apb_phase;                 // 0 idle, 1 setup, 2 access, 3 completed
  int apb_issued;
  int apb_completed;
  bit [31:0] apb_rdata[int];
  longint apb_done_ps[int];

  always @(negedge pclk) begin
    if (apb_phase == 1) begin
      apb_penable = 1'b1;
      apb_phase = 2;
    end
    else if (apb_phase != 2) begin
      if (apb_queue_addr.size() != 0) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_queue_write.pop_front();
        apb_paddr = apb_queue_addr.pop_front();
        apb_pwdata = apb_queue_data.pop_front();
        apb_phase = 1;
      end
      else begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
        apb_phase = 0;
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_phase == 2) begin
      if (apb_pready === 1'b1) begin
        apb_rdata[apb_completed] = apb_prdata;
        apb_done_ps[apb_completed] = now_ps();
        if ($isunknown(apb_prdata) && !apb_pwrite)
          fail($sformatf("apb_prdata is %h in the read of %03x", apb_prdata, apb_paddr));
        if (apb_pslverr !== 1'b0)
          fail($sformatf("apb_pslverr is %b on %03x", apb_pslverr, apb_paddr));
        apb_completed++;
        apb_phase = 3;
      end
      else if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b", apb_pready));
    end
  end

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output longint done_ps);
    int id;
    id = apb_issued;
    apb_issued++;
    apb_queue_write.push_back(write);
    apb_queue_addr.push_back(addr);
    apb_queue_data.push_back(wdata);
    wait (apb_completed > id);
    rdata = apb_rdata[id];
    done_ps = apb_done_ps[id];
  endtask

  longint last_write_ps;

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    apb_access(1, addr, data, rdata, last_write_ps);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    longint done_ps;
    apb_access(0, addr, 32'h0, data, done_ps);
  endtask

  // A written value is sure to apply from 10 pclk cycles after the write
  task automatic settle();
    wait_until_ps(last_write_ps + 10 * PCLK_PS);
  endtask

  task automatic wait_configured();
    bit [31:0] data;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      reg_read(ADDR_STATUS, data);
      if (data[2:1] == 2'b01)
        return;
    end
    verdict($sformatf("STATUS read %08x after %0d reads, configured 1 and copy pending 0 expected", data, POLL_LIMIT));
    finish_case();
  endtask

  task automatic configure(bit [15:0] thresh, bit [7:0] decay, bit [9:0] limit);
    reg_write(ADDR_THRESH, {16'h0, thresh});
    reg_write(ADDR_DECAY, {24'h0, decay});
    reg_write(ADDR_LIMIT, {22'h0, limit});
    wait_configured();
    settle();
    expect_config(thresh, limit, "the written values");
  endtask

  // LIST STATUS READS
  // Reads back to back from where the caller stands until one completes at
  // or after stop_ps. A read whose access phase meets presetn waits there
  // and completes after the release.
  bit [31:0] status_words[$];
  longint status_done_ps[$];

  task automatic read_list_status_until(longint stop_ps);
    bit [31:0] data;
    longint done_ps;
    done_ps = now_ps();
    while (done_ps < stop_ps) begin
      apb_access(0, ADDR_LIST_STATUS, 32'h0, data, done_ps);
      status_words.push_back(data);
      status_done_ps.push_back(done_ps);
    end
  endtask

  // RESETS
  // A pulse starts where the caller stands and is sampled low by exactly
  // `length` edges of its clock.
  longint apb_low_ps;
  longint apb_high_ps;           // e1, the first pclk edge that samples presetn high again

  task automatic rst_n_pulse(int length, int quiet);
    quiet_after = quiet;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic presetn_pulse(int length);
    presetn = 1'b0;
    apb_low_ps = now_ps();
    repeat (length) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    apb_high_ps = now_ps();
  endtask

  // Both resets from time 0, presetn released first
  task automatic power_up();
    quiet_after = REACH;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("the power-up resets");
    expect_config(RESET_THRESH, RESET_LIMIT, "the reset values");
  endtask

  // PRESETN TIMING
  // presetn falls at the first pclk falling edge from EVENT_PS, so e0 is
  // the pclk edge after it, e1 = e0 + apb_cycles, and k1 is the first clk
  // edge after pclk edge e1 + 1.
  longint plan_fall_ps;
  longint plan_e0_ps;
  longint plan_e1_ps;
  int plan_k1;

  function automatic void plan_presetn(int apb_cycles);
    longint after_ps;
    plan_e0_ps = pclk_edge_from(EVENT_PS + PCLK_PS / 2);
    plan_fall_ps = plan_e0_ps - PCLK_PS / 2;
    plan_e1_ps = plan_e0_ps + longint'(apb_cycles) * PCLK_PS;
    after_ps = plan_e1_ps + PCLK_PS;
    plan_k1 = edge_at_or_before(after_ps) + 1;
    if (edge_ps(plan_k1) - after_ps < MARGIN_PS || after_ps - edge_ps(plan_k1 - 1) < MARGIN_PS)
      verdict($sformatf("case: pclk edge e1 + 1 at %0d ps lies within %0d ps of a clk edge", after_ps, MARGIN_PS));
    if (clk_margin_ps(plan_fall_ps) < MARGIN_PS || clk_margin_ps(plan_e1_ps - PCLK_PS / 2) < MARGIN_PS)
      verdict("case: an edge of presetn lies too close to a clk edge");
    note($sformatf("presetn falls at %0d ps, e1 at %0d ps, k1 is clk edge %0d at %0d ps, %0d ps after e1 + 1",
                   plan_fall_ps, plan_e1_ps, plan_k1, edge_ps(plan_k1), edge_ps(plan_k1) - after_ps));
    result("k1_lead_ps", $sformatf("%0d", edge_ps(plan_k1) - after_ps));
  endfunction

  function automatic void check_presetn_plan();
    if (apb_low_ps != plan_fall_ps || apb_high_ps != plan_e1_ps)
      verdict($sformatf("case: presetn fell at %0d ps and e1 was at %0d ps, planned %0d and %0d",
                        apb_low_ps, apb_high_ps, plan_fall_ps, plan_e1_ps));
  endfunction

  function automatic bit [31:0] status_word(reset_list list, int lists_done);
    return {list.overflow, 5'd0, 10'(list.count), 16'(lists_done)};
  endfunction

  function automatic int read_apb_cycles();
    int apb_cycles;
    if (!$value$plusargs("apb_cycles=%d", apb_cycles))
      apb_cycles = APB_RESET_CYCLES;
    if (apb_cycles < APB_RESET_CYCLES)
      verdict($sformatf("case: presetn of %0d pclk cycles is below the minimum", apb_cycles));
    return apb_cycles;
  endfunction

  // LIST END AT PRESETN'S RELEASE
  // The list ends at T = k1 + end_offset, and LIST_STATUS is read back to
  // back for READ_WINDOW pclk cycles from e1.
  task automatic test_presetn_list_end();
    reset_list list;
    int end_offset;
    int apb_cycles;
    int end_cycle;
    bit [31:0] expected;
    int first_report;
    int others;

    watchdog_ns = 8000.0;
    if (!$value$plusargs("end_offset=%d", end_offset)) begin
      verdict("case: +end_offset is missing");
      finish_case();
    end
    apb_cycles = read_apb_cycles();
    list = make_list("the list", 3, 16'hE000, 16'h1000);

    power_up();
    configure(RESET_THRESH, RESET_DECAY, STATUS_LIMIT);
    plan_presetn(apb_cycles);
    end_cycle = plan_k1 + end_offset;
    if (edge_ps(end_cycle - TABLE_A - STATUS_KEPT * TABLE_L - 4) <= now_ps())
      verdict("case: the set-up runs past the list's first beat");
    if (errors != 0)
      finish_case();

    fork
      begin
        wait_until_ps(plan_fall_ps);
        presetn_pulse(apb_cycles);
      end
      offer_ending_at(list, end_cycle - TABLE_A - STATUS_KEPT * TABLE_L);
    join
    check_presetn_plan();
    if (list.end_cycle != end_cycle)
      verdict($sformatf("case: the list ends at edge %0d, not at %0d", list.end_cycle, end_cycle));
    if (errors != 0)
      finish_case();

    read_list_status_until(plan_e1_ps + READ_WINDOW * PCLK_PS);
    wait_end(list);
    judge_kept(list);
    check_crossings(plan_fall_ps - PCLK_PS, plan_e1_ps + CROSSING_PCLK * PCLK_PS);

    expected = status_word(list, 1);
    first_report = -1;
    others = 0;
    foreach (status_words[i])
      if (status_words[i] == expected) begin
        if (first_report < 0)
          first_report = i;
      end
      else if (status_words[i] != 32'h0 || first_report >= 0)
        others++;
    if (others != 0)
      verdict($sformatf("LIST_STATUS read neither 0 nor %08x (or fell back to 0) in %0d of %0d reads",
                        expected, others, status_words.size()));
    note($sformatf("T = clk edge %0d = k1 %s %0d; %0d LIST_STATUS reads up to %0d pclk cycles after e1",
                   end_cycle, end_offset < 0 ? "-" : "+", end_offset < 0 ? -end_offset : end_offset,
                   status_words.size(), (status_done_ps[$] - plan_e1_ps) / PCLK_PS));
    result("end_offset", $sformatf("%0d", end_offset));
    result("apb_cycles", $sformatf("%0d", apb_cycles));
    result("reported", first_report >= 0 ? "yes" : "no");
    result("first_read", first_report >= 0 ? pclk_cycles(status_done_ps[first_report] - plan_e1_ps) : "none");
  endtask

  // LIST END BEFORE PRESETN
  // The list ends at the end_before-th clk edge before presetn falls.
  // LIST_STATUS is read back to back from the list's first beat until
  // READ_WINDOW pclk cycles after e1, then a second list runs and its word
  // must stand.
  task automatic test_presetn_after_end();
    reset_list list;
    reset_list next;
    int end_before;
    int apb_cycles;
    int end_cycle;
    bit [31:0] expected;
    bit [31:0] next_expected;
    bit [31:0] data;
    int before_report;
    int after_reads;
    int after_nonzero;
    string after_seen;

    watchdog_ns = 10000.0;
    if (!$value$plusargs("end_before=%d", end_before) || end_before < 1) begin
      verdict("case: +end_before is missing or below 1");
      finish_case();
    end
    apb_cycles = read_apb_cycles();
    list = make_list("the first list", 3, 16'hE000, 16'h1000);
    next = make_list("the next list", 3, 16'hD000, 16'h1000);

    power_up();
    configure(RESET_THRESH, RESET_DECAY, STATUS_LIMIT);
    plan_presetn(apb_cycles);
    end_cycle = edge_at_or_before(plan_fall_ps) - end_before + 1;
    if (edge_ps(end_cycle - TABLE_A - STATUS_KEPT * TABLE_L - 4) <= now_ps())
      verdict("case: the set-up runs past the list's first beat");
    if (errors != 0)
      finish_case();

    fork
      begin
        wait_until_ps(plan_fall_ps);
        presetn_pulse(apb_cycles);
      end
      offer_ending_at(list, end_cycle - TABLE_A - STATUS_KEPT * TABLE_L);
      read_list_status_until(plan_e1_ps + READ_WINDOW * PCLK_PS);
    join
    check_presetn_plan();
    if (list.end_cycle != end_cycle)
      verdict($sformatf("case: the list ends at edge %0d, not at %0d", list.end_cycle, end_cycle));
    judge_kept(list);
    check_crossings(edge_ps(end_cycle) - PCLK_PS, plan_e1_ps + CROSSING_PCLK * PCLK_PS);
    if (errors != 0)
      finish_case();

    // Reads that completed before the APB side went down, and after e1
    expected = status_word(list, 1);
    before_report = -1;
    after_reads = 0;
    after_nonzero = 0;
    after_seen = "";
    foreach (status_words[i])
      if (status_done_ps[i] < plan_e1_ps) begin
        if (status_words[i] == expected && before_report < 0)
          before_report = i;
        else if (status_words[i] != 32'h0 && status_words[i] != expected)
          verdict($sformatf("LIST_STATUS read %08x before presetn, 0 or %08x expected", status_words[i], expected));
      end
      else begin
        after_reads++;
        if (status_words[i] != 32'h0) begin
          after_nonzero++;
          if (after_seen == "")
            after_seen = $sformatf("%08x", status_words[i]);
        end
      end

    // The next list, under the reset values that presetn sent to the core
    expect_config(RESET_THRESH, RESET_LIMIT, "the reset values");
    send_queue.push_back(next);
    offering = 1;
    wait_taken(next);
    offering = 0;
    wait_end(next);
    #(STATUS_WAIT_NS);
    judge_kept(next);
    next_expected = status_word(next, 2);
    reg_read(ADDR_LIST_STATUS, data);
    if (data !== next_expected)
      verdict($sformatf("LIST_STATUS read %08x after the next list, %08x expected", data, next_expected));

    note($sformatf("T = clk edge %0d at %0d ps, %0d ps before presetn falls; last read before the reset done %0d ps after the fall",
                   end_cycle, edge_ps(end_cycle), plan_fall_ps - edge_ps(end_cycle),
                   status_done_ps[0] < plan_e1_ps ? last_done_before(plan_e1_ps) - plan_fall_ps : -1));
    result("end_before", $sformatf("%0d", end_before));
    result("apb_cycles", $sformatf("%0d", apb_cycles));
    result("before", before_report >= 0 ? "yes" : "no");
    result("after_reads", $sformatf("%0d", after_reads));
    result("after_nonzero", $sformatf("%0d", after_nonzero));
    result("after_word", after_seen == "" ? "0" : after_seen);
    result("next_word", $sformatf("%08x", data));
    result("next_expected", $sformatf("%08x", next_expected));
  endtask

  function automatic longint last_done_before(longint at);
    longint last;
    last = -1;
    foreach (status_done_ps[i])
      if (status_done_ps[i] < at)
        last = status_done_ps[i];
    return last;
  endfunction

  // S_AXIS_TREADY AFTER A RESET
  // rst_n falls fall_ns after a pclk edge, nudged clear of the clk edges,
  // and presetn offset_ns after it in the overlap. The figure runs from the
  // later of the first clk edge that samples rst_n high and pclk edge e1 + 2
  // to the clk edge after which s_axis_tready is high.
  task automatic test_ready(bit overlap);
    reset_list list;
    real fall_ns;
    real offset_ns;
    longint core_fall;
    longint apb_fall;
    longint shift;
    longint from_ps;
    longint rise_ps;
    longint core_high_ps;
    bit placed;

    watchdog_ns = 8000.0;
    if (!$value$plusargs("fall_ns=%f", fall_ns))
      fall_ns = 1.3;
    offset_ns = 0.0;
    if (overlap && !$value$plusargs("offset_ns=%f", offset_ns)) begin
      verdict("case: +offset_ns is missing");
      finish_case();
    end
    if (overlap && (offset_ns < -8.0 || offset_ns > 7.0))
      verdict($sformatf("case: presetn %0.3f ns after rst_n is outside -8 to 7 ns", offset_ns));

    list = make_list("list of 6", 6, 16'hF000, 16'h2000);

    power_up();
    configure(WRITTEN_THRESH, WRITTEN_DECAY, WRITTEN_LIMIT);

    // Both falls move together, so the offset holds
    placed = 0;
    for (int attempt = 0; attempt < 5 && !placed; attempt++) begin
      shift = attempt == 0 ? 0 : (attempt % 2 == 1 ? 150 : -150) * ((attempt + 1) / 2);
      core_fall = pclk_edge_from(EVENT_PS) + longint'(fall_ns * 1000.0) + shift;
      apb_fall = core_fall + longint'(offset_ns * 1000.0);
      placed = clk_margin_ps(core_fall) >= MARGIN_PS
               && (!overlap || (clk_margin_ps(apb_fall) >= MARGIN_PS && pclk_margin_ps(apb_fall) >= MARGIN_PS));
    end
    if (!placed)
      verdict("case: no placement of the falls clear of the clock edges");

    if (core_fall <= now_ps() || (overlap && apb_fall <= now_ps()))
      verdict("case: the set-up runs past the resets");
    if (errors != 0)
      finish_case();

    wait_until_ps(overlap && apb_fall < core_fall ? apb_fall : core_fall);
    fork
      begin
        wait_until_ps(core_fall);
        rst_n_pulse(CORE_RESET_CYCLES, REACH);
      end
      if (overlap) begin
        wait_until_ps(apb_fall);
        presetn_pulse(APB_RESET_CYCLES);
      end
    join
    if (overlap)
      expect_config(RESET_THRESH, RESET_LIMIT, "the reset values");
    wait_ready(overlap ? "both resets" : "rst_n");

    core_high_ps = edge_ps(core_high_cycle);
    rise_ps = edge_ps(ready_cycle - 1);
    from_ps = core_high_ps;
    if (overlap && apb_high_ps + 2 * PCLK_PS > from_ps)
      from_ps = apb_high_ps + 2 * PCLK_PS;

    // A list after the rise shows which configuration the core took
    send_queue.push_back(list);
    offering = 1;
    wait_taken(list);
    offering = 0;
    wait_end(list);
    judge_kept(list);
    check_crossings((overlap && apb_fall < core_fall ? apb_fall : core_fall) - PCLK_PS, rise_ps + PCLK_PS);

    note($sformatf("rst_n falls at %0d ps (%0d ps after a pclk edge), first sampled high at clk edge %0d (%0d ps)",
                   core_fall, core_fall - pclk_edge_from(EVENT_PS), core_high_cycle, core_high_ps));
    if (overlap)
      note($sformatf("presetn falls at %0d ps, %0d ps after rst_n; e1 at %0d ps", apb_fall, apb_fall - core_fall, apb_high_ps));
    note($sformatf("s_axis_tready rises after clk edge %0d (%0d ps)", ready_cycle - 1, rise_ps));
    result("fall_ns", $sformatf("%0.1f", fall_ns));
    if (overlap) begin
      result("offset_ns", $sformatf("%0.1f", offset_ns));
      result("apb_later", apb_high_ps + 2 * PCLK_PS > core_high_ps ? "yes" : "no");
    end
    result("ready_pclk", pclk_cycles(rise_ps - from_ps));
    result("ready_after_rst_n_pclk", pclk_cycles(rise_ps - core_high_ps));
  endtask

  // MAIN
  initial begin
    errors = 0;
    first_error = "";
    verdicts = "";
    notes = "";
    results = "";
    cycle = 0;
    judge = 0;
    core_reset_seen = 0;
    core_in_reset = 0;
    core_low_cycle = -1;
    core_high_cycle = -1;
    quiet_after = REACH;
    await_ready = 0;
    ready_cycle = -1;
    tags_accepted = 0;
    current = null;
    offering = 0;
    apb_phase = 0;
    apb_issued = 0;
    apb_completed = 0;
    apb_low_ps = 0;
    apb_high_ps = 0;
    last_write_ps = 0;
    watchdog_ns = 0.0;
    expect_config(RESET_THRESH, RESET_LIMIT, "the reset values");
    foreach (tag_lists[i])
      tag_lists[i] = null;

    rst_n = 1'b1;
    presetn = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    if (!$value$plusargs("case=%s", case_label))
      case_label = test_name;

    fork
      begin
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        verdict($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_case();
      end
    join_none

    case (test_name)
      "presetn_list_end": test_presetn_list_end();
      "presetn_after_end": test_presetn_after_end();
      "ready_rst_n_alone": test_ready(0);
      "ready_overlap": test_ready(1);
      default: verdict({"unknown test ", test_name});
    endcase
    finish_case();
  end

endmodule
