`timescale 1ns/1ps

// Reset cases of ponderosa_nms at their minimum lengths, one case a run, judged at the ports.
module nms_resets_tb;
  import nms_pkg::*;

  localparam int CLK_PS = 833;
  localparam int PCLK_PS = 10000;
  localparam real PCLK_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 9;
  localparam int APB_RESET_CYCLES = 4;
  localparam int FIFTH = 5;                 // edges from c0 to a quiet core port
  localparam int REACH = 8;                 // the same with a margin, where that edge is not under test
  localparam int TABLE_A = 12;              // the interface's latency table
  localparam int TABLE_L = 106;
  localparam int CAPACITY = 64 * NUM_TILES;
  localparam int READY_LIMIT = 1000;        // clk cycles
  localparam int POLL_LIMIT = 40;
  localparam real STATUS_WAIT_NS = 250.0;   // a list status word has landed by then

  localparam bit [11:0] ADDR_THRESH = 12'h000;
  localparam bit [11:0] ADDR_DECAY = 12'h004;
  localparam bit [11:0] ADDR_LIMIT = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_LIST_STATUS = 12'h010;

  localparam bit [15:0] RESET_THRESH = 16'h0000;
  localparam bit [7:0] RESET_DECAY = 8'h20;
  localparam bit [9:0] RESET_LIMIT = 10'h100;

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
    string config_name;          // configuration it is expected to run with
    bit accepted;
    int first_cycle;
    real first_time;
    int last_cycle;
    int end_cycle;
    int kept_seen;               // words on the port with this list's tag
    int kept_right;              // of them, the expected word at its tabled cycle
    int tag;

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

  // Box n lies on its own point of a 400-unit (8 m) grid, and the boxes are
  // 40 by 20 cm, so no two overlap.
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
  int errors;
  real watchdog_ns;
  int pclk_phase_ps;
  int cycle;                     // number of the last clk edge

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 20)
      $error("RESETS at %0.3f ns, clk edge %0d: %s", $realtime, cycle, message);
  endfunction

  // A failure that goes into the case line
  function automatic void verdict(string message);
    fail(message);
    verdicts = verdicts == "" ? message : {verdicts, "; ", message};
  endfunction

  function automatic void note(string text);
    notes = notes == "" ? text : {notes, "; ", text};
  endfunction

  task automatic finish_case();
    if (errors == 0)
      $display("RESETS CASE %s %s PASS: %s", test_name, case_label, notes);
    else begin
      $display("RESETS CASE %s %s FAIL: %s (%0d errors); %s", test_name, case_label,
               verdicts == "" ? first_error : verdicts, errors, notes);
      $error("RESETS CASE %s %s FAIL", test_name, case_label);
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
    pclk_phase_ps = int'(phase_ns * 1000.0 + 0.5);
    #(pclk_phase_ps / 1000.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Time of clk edge c, the first edge being 1
  function automatic real cycle_time(int c);
    return ((CLK_PS - CLK_PS / 2) + longint'(c - 1) * CLK_PS) / 1000.0;
  endfunction

  function automatic longint clk_margin_ps(longint at);
    longint phase;
    phase = (at - (CLK_PS - CLK_PS / 2)) % CLK_PS;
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

  // STREAM STATE
  reset_list send_queue[$];
  reset_list current;
  int beat_index;
  bit offering;
  bit [15:0] core_thresh;        // configuration the next list is expected to run with
  bit [9:0] core_limit;
  string core_config_name;

  event sampled;
  bit judge;                     // ports are judged from the first reset on
  bit core_reset_seen;
  bit core_in_reset;
  int core_low_cycle;            // c0, the first edge that samples rst_n low
  int quiet_after;               // edges from c0 to a quiet core port
  bit await_ready;
  int ready_cycle;
  int tags_accepted;
  reset_list tag_lists[64];
  logic last_ready;              // as sampled at the last edge
  logic last_valid;

  int expect_cycle[$];
  bit [95:0] expect_word[$];
  reset_list expect_list[$];
  int accept_cycles[$];
  int kept_cycles[$];

  // With open_config set no word is expected in advance: every kept word is
  // recorded, and the test judges them once the list can have ended.
  bit open_config;
  int open_cycles[$];
  bit [95:0] open_words[$];

  // Quiet port from c0 + quiet_after to tready's rise
  int quiet_ready;
  int quiet_valid;
  int quiet_data;
  int quiet_accepts;
  int quiet_first;

  function automatic void core_reset_fall(int c);
    core_in_reset = 1;
    core_reset_seen = 1;
    core_low_cycle = c;
    tags_accepted = 0;
    quiet_ready = 0;
    quiet_valid = 0;
    quiet_data = 0;
    quiet_accepts = 0;
    quiet_first = -1;
    for (int i = expect_cycle.size() - 1; i >= 0; i--)
      if (expect_cycle[i] >= c + quiet_after) begin
        expect_cycle.delete(i);
        expect_word.delete(i);
        expect_list.delete(i);
      end
  endfunction

  function automatic void quiet_fault(int c);
    if (quiet_first < 0)
      quiet_first = c - core_low_cycle;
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
    list.tag = tag;
    if (!open_config)
      foreach (list.kept[r]) begin
        expect_cycle.push_back(c + TABLE_A + r * TABLE_L);
        expect_word.push_back({6'(tag), list.kept[r][89:0]});
        expect_list.push_back(list);
      end
  endfunction

  // STREAM MONITOR
  // Outputs are sampled at the rising edge, before the registers behind
  // them load. Beats taken while rst_n is on its way to the ports are lost
  // with the reset, so they are offered again.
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
    last_ready = ready;
    last_valid = valid;

    if (rst_n === 1'b0 && !core_in_reset)
      core_reset_fall(cycle);
    if (rst_n === 1'b1 && core_in_reset) begin
      core_in_reset = 0;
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
      if (ready !== 1'b0 && ready !== 1'b1) begin
        fail($sformatf("s_axis_tready is %b", ready));
        if (quiet) begin
          quiet_ready++;
          quiet_fault(cycle);
        end
      end
      else if (quiet && ready === 1'b1) begin
        fail($sformatf("s_axis_tready high at c0 + %0d", cycle - core_low_cycle));
        quiet_ready++;
        quiet_fault(cycle);
      end
      taken = offering && current != null && s_axis_tvalid === 1'b1 && ready === 1'b1;
    end
    if (taken) begin
      accept_cycles.push_back(cycle);
      if (quiet)
        quiet_accepts++;
      if (beat_index == 0) begin
        current.first_cycle = cycle;
        current.first_time = $realtime;
      end
      if (beat_index == current.beats.size() - 1) begin
        list_taken(current, cycle);
        current = null;
      end
      else
        beat_index++;
    end

    // Kept boxes
    if (valid === 1'b1)
      kept_cycles.push_back(cycle);
    if (valid === 1'b1 && !$isunknown(data) && tag_lists[data[95:90]] != null)
      tag_lists[data[95:90]].kept_seen++;
    while (expect_cycle.size() != 0 && expect_cycle[0] < cycle) begin
      void'(expect_cycle.pop_front());
      void'(expect_word.pop_front());
      void'(expect_list.pop_front());
    end
    if (judge) begin
      if (valid !== 1'b0 && valid !== 1'b1) begin
        fail($sformatf("m_kept_valid is %b", valid));
        if (quiet) begin
          quiet_valid++;
          quiet_fault(cycle);
        end
      end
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
      else if (valid === 1'b1 && open_config) begin
        open_cycles.push_back(cycle);
        open_words.push_back(data);
      end
      else if (valid === 1'b1) begin
        fail($sformatf("kept word %024x at edge %0d, none due", data, cycle));
        if (quiet) begin
          quiet_valid++;
          quiet_fault(cycle);
        end
      end
      if (valid !== 1'b1 && data !== '0) begin
        fail($sformatf("m_kept_data %024x with m_kept_valid low at edge %0d", data, cycle));
        if (quiet) begin
          quiet_data++;
          quiet_fault(cycle);
        end
      end
      else if (quiet && data !== '0) begin
        quiet_data++;
        quiet_fault(cycle);
      end
    end
    -> sampled;
  end

  // STREAM DRIVER
  // Inputs change at the falling edge, or where a test starts a list.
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

  task automatic wait_edges(int count);
    repeat (count) @(sampled);
  endtask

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
  // Requests are served in order, back to back when the next one is queued
  // by the time the one before completes.
  bit apb_queue_write[$];
  bit [11:0] apb_queue_addr[$];
  bit [31:0] apb_queue_data[$];
  int apb_phase;                 // 0 idle, 1 setup, 2 access, 3 completed
  int apb_issued;
  int apb_completed;
  bit [31:0] apb_rdata[int];
  real apb_done_time[int];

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
        apb_done_time[apb_completed] = $realtime;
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

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output real done_time);
    int id;
    id = apb_issued;
    apb_issued++;
    apb_queue_write.push_back(write);
    apb_queue_addr.push_back(addr);
    apb_queue_data.push_back(wdata);
    wait (apb_completed > id);
    rdata = apb_rdata[id];
    done_time = apb_done_time[id];
  endtask

  real last_write_time;

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    apb_access(1, addr, data, rdata, last_write_time);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    real done_time;
    apb_access(0, addr, 32'h0, data, done_time);
  endtask

  task automatic expect_read(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      verdict($sformatf("%s read %08x, %08x expected", what, data, value));
  endtask

  // A written value is sure to apply from 10 pclk cycles after the write
  task automatic settle();
    if (last_write_time + 10.0 * PCLK_NS > $realtime)
      #(last_write_time + 10.0 * PCLK_NS - $realtime);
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

  // RESETS
  // A pulse starts where the caller stands, between edges of its clock, and
  // is sampled low by exactly `length` edges.
  real apb_low_time;
  real apb_high_time;            // first pclk edge that samples presetn high again

  task automatic rst_n_pulse(int length, int quiet);
    quiet_after = quiet;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic presetn_pulse(int length);
    presetn = 1'b0;
    apb_low_time = $realtime;
    repeat (length) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    apb_high_time = $realtime;
  endtask

  // Both resets from time 0, presetn released first, so the core takes a
  // copy of the reset values.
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

  // The list's status word and the registers, once its word has landed
  task automatic check_after_list(reset_list list);
    wait_end(list);
    #(STATUS_WAIT_NS);
    judge_kept(list);
    expect_read(ADDR_LIST_STATUS, {list.overflow, 5'd0, 10'(list.count), 16'd1}, "LIST_STATUS");
    expect_read(ADDR_STATUS, 32'h0000_0002, "STATUS");
    expect_read(ADDR_THRESH, {16'h0, RESET_THRESH}, "THRESH");
    expect_read(ADDR_DECAY, {24'h0, RESET_DECAY}, "DECAY");
    expect_read(ADDR_LIMIT, {22'h0, RESET_LIMIT}, "KEPT_LIMIT");
  endtask

  // POWER-UP OVERLAP
  // rst_n falls at clk's fifth falling edge, and presetn +offset_ns before
  // it (after it when negative). The list is offered from c0 and its scores
  // span the whole range, so any other threshold drops some of them.
  task automatic test_power_up_overlap();
    reset_list list;
    real offset_ns;
    longint core_fall;
    longint apb_fall;
    longint first_fall;

    watchdog_ns = 6000.0;
    if (!$value$plusargs("offset_ns=%f", offset_ns))
      offset_ns = 0.4;
    list = make_list("list of 24", 24, 16'hF000, 16'h0A00);
    send_queue.push_back(list);

    core_fall = 5 * CLK_PS;
    apb_fall = core_fall - longint'(offset_ns * 1000.0 + (offset_ns < 0.0 ? -0.5 : 0.5));
    first_fall = apb_fall < core_fall ? apb_fall : core_fall;
    if (offset_ns <= -CLK_PS / 1000.0 || offset_ns >= CLK_PS / 1000.0)
      verdict($sformatf("case: offset %0.3f ns is not within one clk cycle", offset_ns));
    if (pclk_margin_ps(apb_fall) < 50)
      verdict($sformatf("case: presetn falls %0d ps from a pclk edge", pclk_margin_ps(apb_fall)));
    if (errors != 0)
      finish_case();
    note($sformatf("presetn falls at %0.3f ns, rst_n at %0.3f ns, first pclk edge at %0.3f ns",
                   apb_fall / 1000.0, core_fall / 1000.0, pclk_phase_ps / 1000.0));

    #((first_fall - now_ps()) / 1000.0);
    fork
      begin
        #((core_fall - first_fall) / 1000.0);
        offering = 1;
        stream_drive();
        rst_n_pulse(CORE_RESET_CYCLES, REACH);
      end
      begin
        #((apb_fall - first_fall) / 1000.0);
        presetn_pulse(APB_RESET_CYCLES);
      end
    join

    wait_ready("both resets");
    wait_taken(list);
    note($sformatf("first beat taken %0.1f ns after the first fall", list.first_time - first_fall / 1000.0));
    check_after_list(list);
  endtask

  // IN-OPERATION OVERLAP
  // rst_n falls so that a pclk edge lies +edge_ns after it, and presetn
  // falls +offset_ns after it.
  task automatic test_in_operation_overlap();
    reset_list list;
    real edge_ns;
    real offset_ns;
    int written_thresh;
    int written_decay;
    int written_limit;
    longint next_edge;
    longint core_fall;
    longint margin;
    longint edge_after;

    watchdog_ns = 8000.0;
    if (!$value$plusargs("edge_ns=%f", edge_ns))
      edge_ns = 6.0;
    if (!$value$plusargs("offset_ns=%f", offset_ns))
      offset_ns = 7.0;
    if (!$value$plusargs("thresh=%h", written_thresh))
      written_thresh = 16'h8000;
    if (!$value$plusargs("decay=%h", written_decay))
      written_decay = 8'h05;
    if (!$value$plusargs("limit=%d", written_limit))
      written_limit = 2;

    // Four scores above the written threshold and four below, in turn
    list = new("list of 8");
    for (int i = 0; i < 8; i++)
      list.beats.push_back({i % 2 == 0 ? 16'(16'hF000 - i * 16'h0800) : 16'(16'h6000 - i * 16'h0800), grid_box(i)});

    power_up();
    configure(16'(written_thresh), 8'(written_decay), 10'(written_limit));
    note($sformatf("written THRESH %04x DECAY %02x KEPT_LIMIT %0d", 16'(written_thresh), 8'(written_decay), written_limit));

    // rst_n's fall is moved clear of the clk edges
    @(posedge pclk);
    next_edge = now_ps() + PCLK_PS;
    core_fall = next_edge - longint'(edge_ns * 1000.0 + 0.5);
    margin = clk_margin_ps(core_fall);
    if (margin < 120) begin
      if ((core_fall - (CLK_PS - CLK_PS / 2)) % CLK_PS < CLK_PS / 2)
        core_fall += 120 - margin;
      else
        core_fall -= 120 - margin;
    end
    edge_after = next_edge - core_fall;
    if (edge_after < 5800 || real'(edge_after) > offset_ns * 1000.0 - 100.0 || offset_ns > 7.5)
      verdict($sformatf("case: pclk edge %0.3f ns and presetn %0.3f ns after rst_n falls, outside the window",
                        edge_after / 1000.0, offset_ns));
    if (errors != 0)
      finish_case();
    note($sformatf("pclk edge %0.3f ns and presetn %0.3f ns after rst_n falls", edge_after / 1000.0, offset_ns));

    #((core_fall - now_ps()) / 1000.0);
    fork
      rst_n_pulse(CORE_RESET_CYCLES, REACH);
      begin
        #(offset_ns);
        presetn_pulse(APB_RESET_CYCLES);
      end
      begin
        // The list waits from the last edge of rst_n at the port
        wait_edges(REACH);
        @(negedge clk);
        expect_config(RESET_THRESH, RESET_LIMIT, "the reset values");
        send_queue.push_back(list);
        offering = 1;
        stream_drive();
      end
    join

    wait_ready("both resets");
    wait_taken(list);
    note($sformatf("first beat taken %0.1f ns after rst_n falls", list.first_time - core_fall / 1000.0));
    check_after_list(list);
  endtask

  // LIST STATUS AFTER PRESETN
  // Two lists end inside a 200-cycle presetn, and LIST_STATUS must read 0
  // from the first access after it until a list ends after it.
  task automatic test_list_status_presetn();
    localparam int LONG_RESET = 200;
    localparam int READ_CYCLES = 100;
    reset_list first;
    reset_list second;
    reset_list third;
    bit [31:0] data;
    bit [31:0] first_data;
    real first_done;
    bit first_read;
    bit [31:0] third_word;
    real done_time;
    int reads;
    int nonzero;
    int overflow_ones;
    string seen;

    watchdog_ns = 12000.0;
    first = make_list("first list", 3, 16'hE000, 16'h1000);
    second = make_list("second list", 3, 16'hD000, 16'h1000);
    // More than 64 x NUM_TILES survivors, so this one overflows
    third = make_list("third list", CAPACITY + 2, 16'hFF00, 16'h0010);
    third_word = {1'b1, 5'd0, 10'd2, 16'd3};

    power_up();
    configure(RESET_THRESH, RESET_DECAY, 10'd2);
    send_queue.push_back(first);
    send_queue.push_back(second);
    offering = 1;
    wait_taken(first);
    wait_edges(20);
    @(negedge pclk);
    first_read = 0;
    fork
      presetn_pulse(LONG_RESET);
      begin
        // This read waits in its access phase for apb_pready
        repeat (LONG_RESET - 3) @(posedge pclk);
        apb_access(0, ADDR_LIST_STATUS, 32'h0, first_data, first_done);
        first_read = 1;
      end
    join_none
    wait_taken(second);
    wait_end(second);
    offering = 0;
    judge_kept(first);
    judge_kept(second);
    wait (first_read);

    // Only list ends well inside the reset may be judged
    note($sformatf("lists ended %0.1f and %0.1f ns after presetn's fall, %0.1f and %0.1f ns before its first high sample",
                   cycle_time(first.end_cycle) - apb_low_time, cycle_time(second.end_cycle) - apb_low_time,
                   apb_high_time - cycle_time(first.end_cycle), apb_high_time - cycle_time(second.end_cycle)));
    if (cycle_time(first.end_cycle) <= apb_low_time + 4.0 * PCLK_NS)
      verdict("case: the first list does not end inside presetn");
    if (cycle_time(second.end_cycle) >= apb_high_time - 10.0 * PCLK_NS)
      verdict("case: the second list does not end clearly inside presetn");
    if (first_done < apb_high_time)
      verdict("the first read completed before presetn was released");
    note($sformatf("first read done %0.0f ns after that sample", first_done - apb_high_time));

    // Reads back to back for 100 pclk cycles
    reads = 1;
    nonzero = first_data !== 32'h0;
    seen = nonzero != 0 ? $sformatf("%08x", first_data) : "";
    overflow_ones = 0;
    done_time = first_done;
    while (done_time < apb_high_time + READ_CYCLES * PCLK_NS) begin
      reg_read(ADDR_STATUS, data);
      if (data[3] !== 1'b0)
        overflow_ones++;
      if (data[2:0] !== 3'b010)
        verdict($sformatf("STATUS read %08x after presetn, busy 0, configured 1 and copy pending 0 expected", data));
      apb_access(0, ADDR_LIST_STATUS, 32'h0, data, done_time);
      reads++;
      if (data !== 32'h0) begin
        nonzero++;
        if (seen == "")
          seen = $sformatf("%08x", data);
      end
    end
    note($sformatf("%0d LIST_STATUS reads in the %0.0f pclk cycles after the release, %0d of them not 0%s", reads,
                   (done_time - apb_high_time) / PCLK_NS, nonzero, seen == "" ? "" : {" (", seen, ")"}));
    if (nonzero != 0)
      verdict($sformatf("LIST_STATUS read %s in %0d of %0d reads after presetn with no list ended since, 0 expected",
                        seen, nonzero, reads));
    if (overflow_ones != 0)
      verdict($sformatf("STATUS overflow seen read 1 in %0d reads after presetn", overflow_ones));

    // A list after the release, under KEPT_LIMIT 2 again
    configure(RESET_THRESH, RESET_DECAY, 10'd2);
    send_queue.push_back(third);
    offering = 1;
    wait_taken(third);
    wait_end(third);
    #(STATUS_WAIT_NS);
    judge_kept(third);
    reg_read(ADDR_LIST_STATUS, data);
    note($sformatf("LIST_STATUS %08x after the third list", data));
    if (data !== third_word)
      verdict($sformatf("LIST_STATUS read %08x after the third list, %08x expected", data, third_word));
    expect_read(ADDR_STATUS, 32'h0000_000A, "STATUS after the overflow");
    expect_read(ADDR_STATUS, 32'h0000_0002, "the next STATUS");
  endtask

  // RST_N'S FIFTH CYCLE
  // A pilot run without the reset records which edges take a beat and which
  // carry a kept box. The same traffic then runs again after a long rst_n,
  // and rst_n is first sampled low at c0, counted from list A's tlast edge.
  task automatic test_rst_n_fifth_cycle();
    localparam int PILOT_SPAN = 400;
    reset_list list_a;
    reset_list list_b;
    int kept_rank;
    int beat_after;
    int c0_after;
    int pilot_first;
    int pilot_tlast;
    bit pilot_accept[int];
    bit pilot_kept[int];
    bit run_accept[int];
    bit run_kept[int];
    int run_tlast;
    int c0;
    int differ;
    logic ready_at_fifth;
    logic valid_at_fifth;

    watchdog_ns = 8000.0;
    kept_rank = -1;
    beat_after = -1;
    void'($value$plusargs("kept_rank=%d", kept_rank));
    void'($value$plusargs("beat_after=%d", beat_after));
    if ((kept_rank < 0) == (beat_after < 0)) begin
      verdict("case: exactly one of +kept_rank and +beat_after must be given");
      finish_case();
    end
    c0_after = kept_rank >= 0 ? TABLE_A + kept_rank * TABLE_L - FIFTH : beat_after - FIFTH;
    if (c0_after < 1 || c0_after + FIFTH >= PILOT_SPAN) begin
      verdict($sformatf("case: c0 at tlast + %0d is outside the pilot", c0_after));
      finish_case();
    end

    // Pilot
    power_up();
    list_a = make_list("list A", 4, 16'hF000, 16'h1000);
    list_b = make_list("list B", 300, 16'hE000, 16'h0040);
    send_queue.push_back(list_a);
    send_queue.push_back(list_b);
    offering = 1;
    wait_taken(list_a);
    pilot_first = list_a.first_cycle;
    pilot_tlast = list_a.last_cycle;
    wait_cycle(pilot_tlast + PILOT_SPAN);
    foreach (accept_cycles[i])
      if (accept_cycles[i] >= pilot_first)
        pilot_accept[accept_cycles[i] - pilot_tlast] = 1;
    foreach (kept_cycles[i])
      if (kept_cycles[i] >= pilot_first)
        pilot_kept[kept_cycles[i] - pilot_tlast] = 1;
    if (list_a.kept_right != 4)
      verdict($sformatf("pilot: %s", kept_note(list_a)));
    if (kept_rank >= 0 && !pilot_kept.exists(c0_after + FIFTH))
      verdict($sformatf("case: the pilot has no kept box at tlast + %0d", c0_after + FIFTH));
    if (beat_after >= 0 && !pilot_accept.exists(c0_after + FIFTH))
      verdict($sformatf("case: the pilot takes no beat at tlast + %0d", c0_after + FIFTH));
    if (errors != 0)
      finish_case();

    // The same traffic after a long rst_n
    @(negedge clk);
    offering = 0;
    current = null;
    send_queue.delete();
    stream_drive();
    rst_n_pulse(20, REACH);
    accept_cycles.delete();
    kept_cycles.delete();
    list_a = make_list("list A", 4, 16'hF000, 16'h1000);
    list_b = make_list("list B", 300, 16'hE000, 16'h0040);
    send_queue.push_back(list_a);
    send_queue.push_back(list_b);
    offering = 1;
    stream_drive();
    wait_ready("the pilot's reset");
    wait_taken(list_a);
    run_tlast = list_a.last_cycle;
    c0 = run_tlast + c0_after;
    wait_cycle(c0 - 1);
    @(negedge clk);
    fork
      rst_n_pulse(CORE_RESET_CYCLES, FIFTH);
      begin
        wait_cycle(c0 + FIFTH);
        ready_at_fifth = last_ready;
        valid_at_fifth = last_valid;
      end
    join
    wait_ready("rst_n");
    offering = 0;

    // The run must follow the pilot up to c0
    foreach (accept_cycles[i])
      if (accept_cycles[i] < c0)
        run_accept[accept_cycles[i] - run_tlast] = 1;
    foreach (kept_cycles[i])
      if (kept_cycles[i] < c0)
        run_kept[kept_cycles[i] - run_tlast] = 1;
    differ = 0;
    for (int r = pilot_first - pilot_tlast; r < c0_after; r++)
      if (pilot_accept.exists(r) != run_accept.exists(r) || pilot_kept.exists(r) != run_kept.exists(r))
        differ++;
    if (differ != 0)
      verdict($sformatf("case: the run departs from the pilot at %0d edges before c0", differ));

    note($sformatf("c0 = tlast of list A + %0d; the pilot at c0 + 5: beat taken %0d, kept box %0d", c0_after,
                   pilot_accept.exists(c0_after + FIFTH), pilot_kept.exists(c0_after + FIFTH)));
    note($sformatf("at c0 + 5: s_axis_tready %b, m_kept_valid %b; tready rose again at c0 + %0d",
                   ready_at_fifth, valid_at_fifth, ready_cycle - c0));
    if (quiet_ready + quiet_valid + quiet_data + quiet_accepts != 0)
      verdict($sformatf("from c0 + 5 to tready's rise: s_axis_tready not 0 at %0d edges, m_kept_valid not 0 at %0d, m_kept_data not 0 at %0d, %0d beats taken, the first at c0 + %0d",
                        quiet_ready, quiet_valid, quiet_data, quiet_accepts, quiet_first));
  endtask

  // WRITE BEFORE PRESETN
  // One to three writes complete back to back, the last at pclk edge w.
  // presetn falls fall_ns after w and is sampled low by `low` edges, and the
  // list's first beat is offered at the first clk edge from beat_after pclk
  // cycles after w. The copy of the reset values counts as a write of all
  // three registers at e1 + 2.
  localparam int RULE_CYCLES = 10;

  int write_index[$];            // 0 THRESH, 1 DECAY, 2 KEPT_LIMIT
  int write_value[$];
  longint write_ps[$];

  function automatic void log_write(int index, int value, longint done_ps);
    write_index.push_back(index);
    write_value.push_back(value);
    write_ps.push_back(done_ps);
  endfunction

  // A write completed after the first beat cannot be in the copy that the
  // list takes, so only writes up to the first beat are allowed.
  function automatic void allowed_values(int index, longint first_ps, ref int values[$]);
    longint bound;
    int base;

    bound = first_ps - RULE_CYCLES * PCLK_PS;
    base = -1;
    foreach (write_index[i])
      if (write_index[i] == index && write_ps[i] <= bound && (base < 0 || write_ps[i] >= write_ps[base]))
        base = i;
    values.delete();
    if (base >= 0)
      values.push_back(write_value[base]);
    foreach (write_index[i])
      if (write_index[i] == index && write_ps[i] > bound && write_ps[i] <= first_ps
          && !(write_value[i] inside {values}))
        values.push_back(write_value[i]);
  endfunction

  function automatic void logged_values(int index, ref int values[$]);
    values.delete();
    foreach (write_index[i])
      if (write_index[i] == index && !(write_value[i] inside {values}))
        values.push_back(write_value[i]);
  endfunction

  function automatic string values_text(int values[$], int index);
    string text;
    text = "";
    foreach (values[i])
      text = {text, i == 0 ? "" : " ", index == 0 ? $sformatf("%04x", values[i])
                                     : index == 1 ? $sformatf("%02x", values[i]) : $sformatf("%0d", values[i])};
    return {"{", text, "}"};
  endfunction

  function automatic string scores_text(bit [95:0] words[$]);
    string text;
    text = $sformatf("%0d", words.size());
    if (words.size() != 0) begin
      text = {text, " ("};
      foreach (words[i])
        text = {text, i == 0 ? "" : " ", $sformatf("%04x", words[i][79:64])};
      text = {text, ")"};
    end
    return text;
  endfunction

  // Whether the recorded words are those of the list under one configuration
  function automatic bit open_words_match(reset_list list, int thresh, int limit, output string kept_text);
    reset_list option;
    bit [95:0] wanted[$];
    bit same;

    option = new("option");
    option.beats = list.beats;
    option.expect_under(16'(thresh), 10'(limit));
    foreach (option.kept[r])
      wanted.push_back({6'(list.tag), option.kept[r][89:0]});
    kept_text = scores_text(wanted);
    same = wanted.size() == open_words.size();
    foreach (wanted[r])
      if (same && wanted[r] !== open_words[r])
        same = 0;
    return same;
  endfunction

  task automatic test_write_before_presetn();
    reset_list list;
    string order;
    int order_index[$];
    bit [11:0] address[3];
    int written[3];
    int start[3];
    int reset_value[3];
    real fall_ns;
    int low_cycles;
    int beat_after;
    longint w_ps;
    longint fall_ps;
    longint target_ps;
    longint first_ps;
    longint high_ps;
    int target_cycle;
    int index;
    int thresh_values[$];
    int decay_values[$];
    int limit_values[$];
    int every_thresh[$];
    int every_limit[$];
    string kept_text;
    string options;
    string matched;
    string others;
    int end_cycle;
    real end_time;
    bit [31:0] data;

    watchdog_ns = 8000.0;
    if (!$value$plusargs("writes=%s", order))
      order = "t";
    if (!$value$plusargs("thresh=%h", written[0]))
      written[0] = 16'h8F36;
    if (!$value$plusargs("decay=%h", written[1]))
      written[1] = 8'hF8;
    if (!$value$plusargs("limit=%d", written[2]))
      written[2] = 2;
    if (!$value$plusargs("start_thresh=%h", start[0]))
      start[0] = RESET_THRESH;
    if (!$value$plusargs("start_decay=%h", start[1]))
      start[1] = RESET_DECAY;
    if (!$value$plusargs("start_limit=%d", start[2]))
      start[2] = RESET_LIMIT;
    if (!$value$plusargs("fall_ns=%f", fall_ns))
      fall_ns = 0.7;
    if (!$value$plusargs("low=%d", low_cycles))
      low_cycles = 60;
    if (!$value$plusargs("beat_after=%d", beat_after))
      beat_after = 16;
    address = '{ADDR_THRESH, ADDR_DECAY, ADDR_LIMIT};
    reset_value = '{RESET_THRESH, RESET_DECAY, RESET_LIMIT};
    written = '{written[0] & 16'hFFFF, written[1] & 8'hFF, written[2] & 10'h3FF};

    // Case checks
    for (int i = 0; i < order.len(); i++) begin
      index = order.getc(i) == "t" ? 0 : order.getc(i) == "d" ? 1 : order.getc(i) == "l" ? 2 : -1;
      foreach (order_index[j])
        if (order_index[j] == index)
          index = -1;
      if (index < 0)
        verdict($sformatf("case: writes '%s' must name each of t, d and l at most once", order));
      order_index.push_back(index);
    end
    if (order_index.size() == 0)
      verdict("case: no write");
    if (written[0] < 16'h0092 || written[0] > 16'hFF6F)
      verdict($sformatf("case: THRESH %04x leaves no room for the scores either side", written[0]));
    if (low_cycles < APB_RESET_CYCLES)
      verdict($sformatf("case: presetn of %0d pclk cycles is below the minimum", low_cycles));
    if (fall_ns <= 0.0 || beat_after < 1)
      verdict("case: presetn and the first beat must come after w");
    if (errors != 0)
      finish_case();

    // Four scores at or above the written threshold and four just below, in turn
    list = new("list of 8");
    for (int i = 0; i < 8; i++)
      list.beats.push_back({i % 2 == 0 ? 16'(written[0] + 16'h0090 - (i / 2) * 16'h0030)
                                       : 16'(written[0] - 16'h0001 - (i / 2) * 16'h0030), grid_box(i)});

    power_up();
    configure(16'(start[0]), 8'(start[1]), 10'(start[2]));
    for (int i = 0; i < 3; i++)
      log_write(i, start[i], longint'(last_write_time * 1000.0 + 0.5));
    open_config = 1;

    // Writes
    foreach (order_index[i]) begin
      reg_write(address[order_index[i]], written[order_index[i]]);
      log_write(order_index[i], written[order_index[i]], longint'(last_write_time * 1000.0 + 0.5));
      if (i > 0 && write_ps[$] != write_ps[write_ps.size() - 2] + 2 * PCLK_PS)
        verdict("case: the writes do not complete at every second pclk edge");
    end
    w_ps = write_ps[$];
    fall_ps = w_ps + longint'(fall_ns * 1000.0 + 0.5);
    target_ps = w_ps + longint'(beat_after) * PCLK_PS;
    target_cycle = int'((target_ps - (CLK_PS - CLK_PS / 2) + CLK_PS - 1) / CLK_PS) + 1;
    if (clk_margin_ps(fall_ps) < 20)
      verdict($sformatf("case: presetn falls %0d ps from a clk edge", clk_margin_ps(fall_ps)));
    if (errors != 0)
      finish_case();

    fork
      begin
        #((fall_ps - now_ps()) / 1000.0);
        presetn_pulse(low_cycles);
      end
      begin
        wait_cycle(target_cycle - 1);
        @(negedge clk);
        send_queue.push_back(list);
        offering = 1;
        stream_drive();
      end
    join

    // Every word the list can keep, and two rounds more
    wait_taken(list);
    wait_cycle(list.last_cycle + TABLE_A + 10 * TABLE_L);
    offering = 0;
    first_ps = longint'(list.first_time * 1000.0 + 0.5);
    high_ps = longint'(apb_high_time * 1000.0 + 0.5);
    if ((high_ps - w_ps) / PCLK_PS - (fall_ps - w_ps + PCLK_PS - 1) / PCLK_PS != low_cycles)
      verdict("case: presetn is not sampled low by the given number of edges");
    for (int i = 0; i < 3; i++)
      log_write(i, reset_value[i], high_ps + 2 * PCLK_PS);
    note($sformatf("writes %s complete by w; presetn falls w + %0.3f ns, e0 = w + %0d, e1 = w + %0d; first beat at w + %0.2f pclk cycles",
                   order, fall_ns, (fall_ps - w_ps + PCLK_PS - 1) / PCLK_PS, (high_ps - w_ps) / PCLK_PS,
                   real'(first_ps - w_ps) / PCLK_PS));
    if (list.first_cycle != target_cycle)
      note($sformatf("first beat offered for edge %0d and taken at %0d", target_cycle, list.first_cycle));

    // Allowed configurations
    allowed_values(0, first_ps, thresh_values);
    allowed_values(1, first_ps, decay_values);
    allowed_values(2, first_ps, limit_values);
    note($sformatf("allowed THRESH %s DECAY %s KEPT_LIMIT %s", values_text(thresh_values, 0),
                   values_text(decay_values, 1), values_text(limit_values, 2)));

    // Kept words
    foreach (open_words[i]) begin
      $display("RESETS WORD rank %0d at tlast + %0d: %024x", i, open_cycles[i] - list.last_cycle, open_words[i]);
      if (open_words[i][95:90] != list.tag || open_words[i][89:80] != i
          || open_cycles[i] != list.last_cycle + TABLE_A + i * TABLE_L)
        verdict($sformatf("kept word %024x at tlast + %0d, rank %0d of tag %0d due at tlast + %0d",
                          open_words[i], open_cycles[i] - list.last_cycle, i, list.tag, TABLE_A + i * TABLE_L));
    end
    matched = "";
    options = "";
    foreach (thresh_values[t])
      foreach (limit_values[l]) begin
        if (open_words_match(list, thresh_values[t], limit_values[l], kept_text) && matched == "")
          matched = $sformatf("THRESH %04x KEPT_LIMIT %0d", thresh_values[t], limit_values[l]);
        options = {options, options == "" ? "" : ", ",
                   $sformatf("THRESH %04x KEPT_LIMIT %0d keeps %s", thresh_values[t], limit_values[l], kept_text)};
      end
    // Values written at other times that give the same words
    logged_values(0, every_thresh);
    logged_values(2, every_limit);
    others = "";
    foreach (every_thresh[t])
      foreach (every_limit[l])
        if (!(every_thresh[t] inside {thresh_values} && every_limit[l] inside {limit_values})
            && open_words_match(list, every_thresh[t], every_limit[l], kept_text))
          others = {others, others == "" ? "" : ", ", $sformatf("THRESH %04x KEPT_LIMIT %0d", every_thresh[t], every_limit[l])};
    if (matched != "")
      note($sformatf("kept %s as under %s%s", scores_text(open_words), matched,
                     others == "" ? "" : {", the same as under the disallowed ", others}));
    else
      verdict($sformatf("kept %s%s, none of the allowed: %s", scores_text(open_words),
                        others == "" ? "" : {", as under ", others}, options));

    // The count in LIST_STATUS, where the list ends clear of k1 + 1
    end_cycle = list.last_cycle + TABLE_A + open_words.size() * TABLE_L;
    end_time = cycle_time(end_cycle);
    #(STATUS_WAIT_NS);
    reg_read(ADDR_LIST_STATUS, data);
    if (end_time > apb_high_time + PCLK_NS + 3.0 * CLK_PS / 1000.0) begin
      note($sformatf("LIST_STATUS %08x", data));
      if (data[31] !== 1'b0 || data[25:16] !== 10'(open_words.size()))
        verdict($sformatf("LIST_STATUS read %08x, kept count %0d and no overflow expected", data, open_words.size()));
    end
    else if (end_time <= apb_high_time + PCLK_NS) begin
      note($sformatf("the list ends during presetn, LIST_STATUS %08x", data));
      if (data !== 32'h0)
        verdict($sformatf("LIST_STATUS read %08x after a list that ended during presetn, 0 expected", data));
    end
    else
      note($sformatf("the list ends about k1 + 1, LIST_STATUS %08x not judged", data));
  endtask

  // HELD IMAGE OVERLAP
  // Write 1 (THRESH) completes at pclk edge w, so its copy is in flight from
  // w + 1 until it is idle at w + 7. Write 2 (KEPT_LIMIT) completes at w + 2
  // behind it, presetn is sampled low from w + 2 to w + 5, and the held image
  // that carries write 2 starts at w + 7, where the pclk side's synchronized
  // presetn rises. rst_n falls offset_ns from edge w + 7.
  localparam int HELD_START = 7;
  localparam longint RST_N_MARGIN_PS = 100;
  localparam int REPORT_EDGE = 25;          // pclk edges from w, once the held copy has been answered

  // The copy request's synchronizer can resolve a clk cycle later than the
  // one of the APB side's release, which zero-delay RTL never shows. With
  // request_lag 1 its output is forced from a bench pipeline of two flops
  // behind its first stage.
  int request_lag;
  logic [1:0] request_late;
  int lag_misses;                // clk edges at which the synchronizer's output left the model

  bit held_watch;
  longint held_w_ps;
  int held_edge;                 // pclk edge from w at which a held image starts
  int release_edge;              // pclk edge from w at which the synchronized presetn rises
  logic start_configured;        // configured on pclk at edge w + 7
  logic start_core_valid;        // core_cfg_valid there
  logic start_core_reset_n;
  longint release_seen_ps;       // first clk edge at which the core sees the release
  logic release_core_valid;      // core_cfg_valid there
  logic release_core_reset_n;
  longint request_seen_ps;       // the same for the held copy's request
  longint request_native_ps;     // the same without the lag
  int held_captures;             // held images captured by a core without a configuration

  always @(posedge clk) begin
    request_late <= {request_late[0], dut.u_apb.u_copy_request_sync.first_stage};
    if (request_lag != 0 && dut.u_apb.copy_request_synced !== request_late[1])
      lag_misses++;

    if (held_watch && now_ps() > held_w_ps + HELD_START * PCLK_PS) begin
      if (release_seen_ps < 0 && dut.u_apb.apb_released_synced === 1'b1) begin
        release_seen_ps = now_ps();
        release_core_valid = dut.u_apb.core_cfg_valid;
        release_core_reset_n = dut.u_apb.rst_n;
      end
      if (held_edge >= 0 && request_native_ps < 0 && request_late[0] === 1'b1)
        request_native_ps = now_ps();
      if (held_edge >= 0 && request_seen_ps < 0 && dut.u_apb.copy_request_synced === 1'b1)
        request_seen_ps = now_ps();
      if (dut.u_apb.config_capture === 1'b1 && dut.u_apb.rst_n === 1'b1
          && dut.u_apb.shadow_held === 1'b1 && dut.u_apb.core_cfg_valid === 1'b0)
        held_captures++;
    end
  end

  // Inputs are read before the edge's registers load, so a copy_start under
  // the reset starts a held image at this edge.
  always @(posedge pclk) begin
    int edge_index;

    if (held_watch) begin
      edge_index = int'((now_ps() - held_w_ps + PCLK_PS / 2) / PCLK_PS);
      if (edge_index == HELD_START) begin
        start_configured = dut.u_apb.configured_synced;
        start_core_valid = dut.u_apb.core_cfg_valid;
        start_core_reset_n = dut.u_apb.rst_n;
      end
      if (held_edge < 0 && dut.u_apb.copy_start === 1'b1 && dut.u_apb.preset_n === 1'b0)
        held_edge = edge_index;
      if (release_edge < 0 && dut.u_apb_reset.u_sync.q === 1'b0 && dut.u_apb_reset.u_sync.first_stage === 1'b1)
        release_edge = edge_index;
    end
  end

  function automatic string edge_text(int index);
    return index < 0 ? "none" : $sformatf("w + %0d", index);
  endfunction

  function automatic string clk_after(longint seen_ps, longint from_ps);
    return seen_ps < 0 ? "never" : $sformatf("%0d", int'((seen_ps - from_ps) / CLK_PS));
  endfunction

  // Diagnostics only, the verdict comes from the kept words. The hazard is
  // hit when a core that has left its reset without a configuration sees
  // the release before the held image's request.
  task automatic held_report(longint start_ps);
    bit reordered;
    bit hit;
    string order;

    reordered = release_seen_ps >= 0 && request_seen_ps > release_seen_ps
                && request_native_ps >= 0 && request_native_ps <= release_seen_ps;
    hit = held_edge == HELD_START && release_edge == HELD_START && start_core_valid === 1'b0
          && release_core_reset_n === 1'b1 && release_core_valid === 1'b0 && reordered;
    if (release_seen_ps < 0 || request_seen_ps < 0)
      order = "not seen";
    else if (reordered)
      order = "changed, release first";
    else
      order = request_seen_ps > release_seen_ps ? "unchanged, release first" : "unchanged, together";
    $display("RESETS HELD at w + 7: configured %b on pclk, core_cfg_valid %b, core reset_n %b; held image from %s, synchronized presetn rises at %s; the core sees the release %s clk edges after w + 7 with core_cfg_valid %b and reset_n %b, the request %s (%s without the lag), order %s; %0d held images captured without a configuration; hazard %s",
             start_configured, start_core_valid, start_core_reset_n, edge_text(held_edge), edge_text(release_edge),
             clk_after(release_seen_ps, start_ps), release_core_valid, release_core_reset_n,
             clk_after(request_seen_ps, start_ps), clk_after(request_native_ps, start_ps), order,
             held_captures, hit ? "hit" : "missed");
    note($sformatf("held image from %s with core_cfg_valid %b, order %s, %0d captured without a configuration, hazard %s",
                   edge_text(held_edge), start_core_valid, order, held_captures, hit ? "hit" : "missed"));
  endtask

  task automatic test_held_image_overlap();
    reset_list list;
    reset_list option;
    real offset_ns;
    int written_thresh;
    int written_limit;
    bit [15:0] thresh_options[3];
    bit [9:0] limit_options[3];
    longint w_ps;
    longint fall_ps;
    longint rise_ps;
    longint start_ps;
    longint core_fall_ps;
    longint margin;
    real ready_after;

    watchdog_ns = 8000.0;
    if (!$value$plusargs("offset_ns=%f", offset_ns))
      offset_ns = -15.0;
    if (!$value$plusargs("thresh=%h", written_thresh))
      written_thresh = 16'h8000;
    if (!$value$plusargs("limit=%d", written_limit))
      written_limit = 2;
    if (!$value$plusargs("request_lag=%d", request_lag))
      request_lag = 1;
    if (request_lag == 1)
      force dut.u_apb.u_copy_request_sync.q = request_late[1];

    // Four scores above the written threshold and four below, in turn
    list = new("list of 8");
    for (int i = 0; i < 8; i++)
      list.beats.push_back({i % 2 == 0 ? 16'(16'hF000 - i * 16'h0800) : 16'(16'h6000 - i * 16'h0800), grid_box(i)});

    // Case checks
    if (request_lag != 0 && request_lag != 1)
      verdict($sformatf("case: request_lag %0d must be 0 or 1", request_lag));
    if (offset_ns < -60.0 || offset_ns > 10.0)
      verdict($sformatf("case: offset %0.3f ns is outside -60 to 10 ns", offset_ns));
    thresh_options = '{RESET_THRESH, 16'(written_thresh), 16'(written_thresh)};
    limit_options = '{10'(written_limit), RESET_LIMIT, 10'(written_limit)};
    list.expect_under(RESET_THRESH, RESET_LIMIT);
    foreach (thresh_options[i]) begin
      option = new("option");
      option.beats = list.beats;
      option.expect_under(thresh_options[i], limit_options[i]);
      if (option.count == list.count)
        verdict($sformatf("case: THRESH %04x KEPT_LIMIT %0d keeps %0d boxes, as the reset values do",
                          thresh_options[i], limit_options[i], option.count));
    end
    if (errors != 0)
      finish_case();

    power_up();
    configure(RESET_THRESH, RESET_DECAY, RESET_LIMIT);

    // Write 1 at w
    reg_write(ADDR_THRESH, {16'h0, 16'(written_thresh)});
    w_ps = longint'(last_write_time * 1000.0 + 0.5);
    fall_ps = w_ps + PCLK_PS + 700;
    rise_ps = w_ps + 5 * PCLK_PS + 700;
    start_ps = w_ps + HELD_START * PCLK_PS;

    // rst_n's fall is moved clear of the clk edges
    core_fall_ps = start_ps + longint'(offset_ns * 1000.0 + (offset_ns < 0.0 ? -0.5 : 0.5));
    margin = clk_margin_ps(core_fall_ps);
    if (margin < RST_N_MARGIN_PS) begin
      if ((core_fall_ps - (CLK_PS - CLK_PS / 2)) % CLK_PS < CLK_PS / 2)
        core_fall_ps += RST_N_MARGIN_PS - margin;
      else
        core_fall_ps -= RST_N_MARGIN_PS - margin;
    end
    if (clk_margin_ps(fall_ps) < 20 || clk_margin_ps(rise_ps) < 20)
      verdict($sformatf("case: presetn changes %0d and %0d ps from a clk edge", clk_margin_ps(fall_ps),
                        clk_margin_ps(rise_ps)));
    if (errors != 0)
      finish_case();
    note($sformatf("rst_n falls %0.3f ns from edge w + 7, request lag %0d clk cycles, edge w + 7 %0d ps from a clk edge",
                   (core_fall_ps - start_ps) / 1000.0, request_lag, clk_margin_ps(start_ps)));

    held_w_ps = w_ps;
    held_edge = -1;
    release_edge = -1;
    release_seen_ps = -1;
    request_seen_ps = -1;
    request_native_ps = -1;
    held_captures = 0;
    held_watch = 1;
    fork
      begin
        #((w_ps + REPORT_EDGE * PCLK_PS - now_ps()) / 1000.0);
        held_report(start_ps);
      end
    join_none
    fork
      begin
        // Write 2 at w + 2, behind the copy of write 1
        reg_write(ADDR_LIMIT, {22'h0, 10'(written_limit)});
        if (longint'(last_write_time * 1000.0 + 0.5) != w_ps + 2 * PCLK_PS)
          verdict("case: write 2 does not complete at w + 2");
      end
      begin
        #((fall_ps - now_ps()) / 1000.0);
        presetn = 1'b0;
        apb_low_time = $realtime;
        #((rise_ps - now_ps()) / 1000.0);
        presetn = 1'b1;
        @(posedge pclk);
        apb_high_time = $realtime;
      end
      begin
        #((core_fall_ps - now_ps()) / 1000.0);
        rst_n_pulse(CORE_RESET_CYCLES, REACH);
      end
    join
    if (longint'(apb_high_time * 1000.0 + 0.5) != w_ps + (HELD_START - 1) * PCLK_PS)
      verdict("case: e1 is not w + 6");
    if (request_lag != 0 && lag_misses != 0)
      verdict($sformatf("case: copy_request_synced left the lag model at %0d clk edges", lag_misses));

    // The list once s_axis_tready is high after both resets
    expect_config(RESET_THRESH, RESET_LIMIT, "the reset values");
    wait_ready("both resets");
    ready_after = (cycle_time(ready_cycle) - apb_high_time) / PCLK_NS - 2.0;
    note($sformatf("s_axis_tready rose %0.2f pclk cycles after e1 + 2", ready_after));
    @(negedge clk);
    send_queue.push_back(list);
    offering = 1;
    stream_drive();
    wait_taken(list);
    check_after_list(list);
  endtask

  // MAIN
  initial begin
    errors = 0;
    first_error = "";
    verdicts = "";
    notes = "";
    cycle = 0;
    judge = 0;
    core_reset_seen = 0;
    core_in_reset = 0;
    core_low_cycle = -1;
    quiet_after = REACH;
    await_ready = 0;
    ready_cycle = -1;
    tags_accepted = 0;
    open_config = 0;
    current = null;
    offering = 0;
    quiet_ready = 0;
    quiet_valid = 0;
    quiet_data = 0;
    quiet_accepts = 0;
    quiet_first = -1;
    apb_phase = 0;
    apb_issued = 0;
    apb_completed = 0;
    apb_low_time = 0.0;
    apb_high_time = 0.0;
    last_write_time = 0.0;
    watchdog_ns = 0.0;
    request_lag = 0;
    lag_misses = 0;
    held_watch = 0;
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

    // Start state of the power-up case, held from time 0 and released
    // before the first edge. With +random_start the simulator's draw
    // decides it.
    if (test_name == "power_up_overlap" && !$test$plusargs("random_start")) begin
      force dut.u_apb.thresh = 16'hFFFF;
      force dut.u_apb.decay = 8'hFF;
      force dut.u_apb.kept_limit = 10'h000;
      force dut.u_apb.copy_request = 1'b0;
      force dut.u_apb.u_config_ack_sync.first_stage = 1'b1;
      force dut.u_apb.u_config_ack_sync.q = 1'b1;
      #0.001;
      release dut.u_apb.thresh;
      release dut.u_apb.decay;
      release dut.u_apb.kept_limit;
      release dut.u_apb.copy_request;
      release dut.u_apb.u_config_ack_sync.first_stage;
      release dut.u_apb.u_config_ack_sync.q;
    end

    fork
      begin
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        verdict($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_case();
      end
    join_none

    case (test_name)
      "power_up_overlap": test_power_up_overlap();
      "in_operation_overlap": test_in_operation_overlap();
      "list_status_presetn": test_list_status_presetn();
      "rst_n_fifth_cycle": test_rst_n_fifth_cycle();
      "write_before_presetn": test_write_before_presetn();
      "held_image_overlap": test_held_image_overlap();
      default: verdict({"unknown test ", test_name});
    endcase
    finish_case();
  end

endmodule
