`timescale 1ns/1ps

// Four-state run of ponderosa_nms through both resets at their minimum lengths.
module nms_reset_x_tb;
  import nms_pkg::*;

  localparam int CLK_PS = 833;
  localparam real PCLK_NS = 10.0;
  localparam int POWER_UP_CYCLES = 12;      // clk cycles from an unknown state to rst_n
  localparam int CORE_RESET_CYCLES = 9;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_REACH = 8;            // clk cycles for rst_n to reach the ports
  localparam int READY_LIMIT = 600;         // clk cycles from release to s_axis_tready
  localparam int LIST_END = RANK0_LATENCY + ROUND_LEN;
  localparam real LIMIT_NS = 2000.0;

  localparam bit [11:0] ADDR_THRESH = 12'h000;
  localparam bit [11:0] ADDR_DECAY = 12'h004;
  localparam bit [11:0] ADDR_LIMIT = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_LIST_STATUS = 12'h010;
  localparam bit [11:0] ADDR_ID = 12'h014;
  localparam bit [11:0] ADDR_UNMAPPED = 12'h018;

  // class 3, heading 512, length 90, width 40, y -50, x 100
  localparam bit [63:0] BOX = {4'd3, 12'd512, 10'd90, 10'd40, -14'sd50, 14'd100};
  localparam bit [15:0] SCORE = 16'h8000;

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

  // RUN STATE
  int errors;
  int clk_cycle;
  int pclk_cycle;
  int core_low_cycle;         // first clk edge that samples rst_n low
  int apb_low_cycle;          // first pclk edge that samples presetn low
  int apb_high_cycle;         // first pclk edge that samples presetn high again
  int ready_cycle;
  int accept_cycle;
  int kept_seen;
  bit list_sent;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("RESET X FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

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

  // pclk starts out of phase with clk, as the two are asynchronous
  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      #(PCLK_NS / 2.0);
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
    end
  end

  // CORE OUTPUTS
  // Sampled at the clock edge, before the registers behind them load.
  always @(posedge clk) begin
    clk_cycle++;
    if (rst_n === 1'b0 && core_low_cycle < 0)
      core_low_cycle = clk_cycle;
    if (s_axis_tvalid && s_axis_tready === 1'b1 && s_axis_tlast)
      accept_cycle = clk_cycle;

    if (core_low_cycle >= 0 && clk_cycle >= core_low_cycle + CORE_REACH) begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if ($isunknown(m_kept_valid))
        fail("m_kept_valid is unknown");
      if ($isunknown(m_kept_data))
        fail($sformatf("m_kept_data is unknown: %h", m_kept_data));
      if (ready_cycle < 0 && s_axis_tready === 1'b1)
        ready_cycle = clk_cycle;
      if (ready_cycle >= 0 && !list_sent && s_axis_tready !== 1'b1)
        fail("s_axis_tready fell with no list offered");

      if (accept_cycle >= 0 && clk_cycle == accept_cycle + RANK0_LATENCY) begin
        kept_seen++;
        if (m_kept_valid !== 1'b1)
          fail("the kept box is missing");
        else if (m_kept_data !== {TAG_BITS'(0), RANK_BITS'(0), SCORE, BOX})
          fail($sformatf("kept data %h, expected box %h score %h rank 0 tag 0", m_kept_data, BOX, SCORE));
      end
      else begin
        if (m_kept_valid !== 1'b0)
          fail("m_kept_valid is high with no kept box due");
        if (m_kept_data !== '0)
          fail($sformatf("m_kept_data is %h with no kept box due", m_kept_data));
      end
    end
  end

  // APB OUTPUTS
  always @(posedge pclk) begin
    pclk_cycle++;
    if (presetn === 1'b0 && apb_low_cycle < 0)
      apb_low_cycle = pclk_cycle;
    if (presetn === 1'b1 && apb_low_cycle >= 0 && apb_high_cycle < 0)
      apb_high_cycle = pclk_cycle;

    if (apb_low_cycle >= 0 && pclk_cycle >= apb_low_cycle + 2) begin
      if (apb_high_cycle < 0) begin
        if (apb_pready !== 1'b0)
          fail("apb_pready is not 0 in presetn");
        if (apb_prdata !== '0)
          fail("apb_prdata is not 0 in presetn");
      end
      if ($isunknown(apb_pready))
        fail("apb_pready is unknown");
      if ($isunknown(apb_pslverr))
        fail("apb_pslverr is unknown");
    end
  end

  // APB TRANSFERS
  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] rdata, output bit error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
    end
    if ($isunknown(apb_prdata) && !write)
      fail($sformatf("apb_prdata is %h in the read of %h", apb_prdata, address));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] value, bit error_expected);
    bit [31:0] rdata;
    bit error;
    apb_transfer(1'b0, address, '0, rdata, error);
    if (error !== error_expected)
      fail($sformatf("read of %h: apb_pslverr %b", address, error));
    if (rdata !== value)
      fail($sformatf("read of %h gave %h, expected %h", address, rdata, value));
  endtask

  // MAIN
  initial begin
    errors = 0;
    clk_cycle = 0;
    pclk_cycle = 0;
    core_low_cycle = -1;
    apb_low_cycle = -1;
    apb_high_cycle = -1;
    ready_cycle = -1;
    accept_cycle = -1;
    kept_seen = 0;
    list_sent = 0;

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

    // Both resets at their minimum lengths, from an unknown state
    repeat (POWER_UP_CYCLES) @(posedge clk);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // The configuration copy
    fork : wait_ready
      wait (ready_cycle >= 0);
      begin
        repeat (READY_LIMIT) @(posedge clk);
        fail("s_axis_tready did not rise after the resets");
      end
    join_any
    disable wait_ready;

    // Registers and status after the copy
    expect_read(ADDR_THRESH, 32'h0000_0000, 1'b0);
    expect_read(ADDR_DECAY, 32'h0000_0020, 1'b0);
    expect_read(ADDR_LIMIT, 32'h0000_0100, 1'b0);
    expect_read(ADDR_STATUS, 32'h0000_0002, 1'b0);
    expect_read(ADDR_LIST_STATUS, 32'h0000_0000, 1'b0);
    expect_read(ADDR_ID, 32'h4E4D_0100 | NUM_TILES, 1'b0);
    expect_read(ADDR_UNMAPPED, 32'h0000_0000, 1'b1);

    // One list of one box, which leaves as rank 0
    @(negedge clk);
    list_sent = 1;
    s_axis_tdata = {SCORE, BOX};
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    forever begin
      @(posedge clk);
      if (s_axis_tready === 1'b1)
        break;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    repeat (LIST_END + 20) @(posedge clk);
    if (kept_seen != 1)
      fail("the kept box was never due");
    repeat (10) @(posedge pclk);
    expect_read(ADDR_LIST_STATUS, 32'h0001_0001, 1'b0);
    expect_read(ADDR_STATUS, 32'h0000_0002, 1'b0);

    if (errors == 0)
      $display("RESET X PASS: rst_n %0d clk and presetn %0d pclk cycles, ready %0d cycles after rst_n",
               CORE_RESET_CYCLES, APB_RESET_CYCLES, ready_cycle - core_low_cycle);
    else
      $error("RESET X FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(LIMIT_NS);
    fail($sformatf("time limit of %0.0f ns", LIMIT_NS));
    $error("RESET X FAIL: %0d errors", errors);
    $finish;
  end

endmodule
