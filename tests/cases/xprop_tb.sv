// Four-state start of the top from unknown state through one short slot.
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 48;       // over the 40 that the interface asks for
  localparam int TIMEOUT_CYCLES = 3000;
  localparam logic [15:0] TAG = 16'h1234;
  localparam logic [31:0] ID_VALUE = 32'h4252_0001;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  req_data = '0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [63:0]  evt_data;
  logic         evt_valid;
  logic         evt_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  bodrum_inr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .req_data      (req_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .evt_data      (evt_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // UNKNOWN CONTROL OUTPUTS
  // Each output is watched from the release of its domain's reset on.
  int core_cycles = 0;
  int apb_cycles = 0;
  int unknown [string];
  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;

  task automatic watch(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        $display("XPROP unknown %s in cycle %0d", name, cycle);
        unknown[name] = 0;
      end
      unknown[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      core_cycles++;
      watch("s_axis_tready", s_axis_tready, core_cycles);
      watch("req_ready", req_ready, core_cycles);
      watch("m_axis_tvalid", m_axis_tvalid, core_cycles);
      watch("m_axis_tlast", m_axis_tlast, core_cycles);
      watch("evt_valid", evt_valid, core_cycles);
    end
  end

  always @(negedge pclk) begin
    if (apb_watch) begin
      apb_cycles++;
      watch("apb_pready", apb_pready, apb_cycles);
      watch("apb_pslverr", apb_pslverr, apb_cycles);
    end
  end

  // EGRESS AND EVENTS
  bit traffic_failed = 1'b0;
  int egress_beats = 0;
  int events = 0;
  logic [63:0] last_event;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      egress_beats++;
    end
    if (evt_valid === 1'b1 && evt_ready) begin
      events++;
      last_event = evt_data;
    end
  end

  // A burst that stalls or returns wrong values ends the run, because the
  // outputs were then not seen through the whole burst.
  function automatic void traffic_failure(string what);
    $display("FAIL traffic: %s", what);
    traffic_failed = 1'b1;
    report();
  endfunction

  function automatic void report();
    string names [] = '{"s_axis_tready", "req_ready", "m_axis_tvalid", "m_axis_tlast", "evt_valid",
                        "apb_pready", "apb_pslverr"};
    int failed = 0;
    foreach (names[index]) begin
      int cycles = names[index].substr(0, 3) == "apb_" ? apb_cycles : core_cycles;
      if (unknown.exists(names[index])) begin
        $display("FAIL %s: unknown in %0d of %0d cycles", names[index], unknown[names[index]], cycles);
        failed++;
      end else begin
        $display("PASS %s: known in all %0d cycles", names[index], cycles);
      end
    end
    if (!traffic_failed) begin
      $display("PASS traffic: request, one cell, %0d egress beats, %0d events, one APB read", egress_beats, events);
    end
    failed += traffic_failed;
    $display("%0d passed, %0d failed", names.size() + 1 - failed, failed);
    if (failed) begin
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  endfunction

  // STIMULUS
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n <= 1'b1;
    core_watch = 1'b1;
    @(negedge pclk) presetn <= 1'b1;
    apb_watch = 1'b1;

    // One slot of one cell from peer 0, with no deadline in reach
    for (int cycle = 0; req_ready !== 1'b1; cycle++) begin
      if (cycle == TIMEOUT_CYCLES) begin
        traffic_failure($sformatf("no req_ready within %0d cycles", TIMEOUT_CYCLES));
      end
      @(posedge clk);
    end
    @(negedge clk);
    req_data <= {16'h0, 16'hFFFF, 5'd0, 3'd0, 8'h01, TAG};
    req_valid <= 1'b1;
    @(posedge clk);
    @(negedge clk) req_valid <= 1'b0;
    repeat (40) @(posedge clk);

    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      s_axis_tvalid <= 1'b1;
      s_axis_tuser <= {42'h0, 3'd0, 3'd0, TAG};
      s_axis_tlast <= beat == 3;
      for (int word = 0; word < 16; word++) begin
        s_axis_tdata[32 * word +: 32] <= {16'h3F80 + 16'(beat), 16'h4000 + 16'(word)};
      end
      do @(posedge clk); while (s_axis_tready !== 1'b1);
    end
    @(negedge clk) s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;

    for (int cycle = 0; events == 0 || egress_beats < 8; cycle++) begin
      if (cycle == TIMEOUT_CYCLES) begin
        traffic_failure($sformatf("%0d egress beats and %0d events within %0d cycles", egress_beats, events,
          TIMEOUT_CYCLES));
      end
      @(posedge clk);
    end
    $display("XPROP slot done: %0d egress beats, event %h", egress_beats, last_event);
    if (last_event[15:0] !== TAG) begin
      traffic_failure($sformatf("the event carries tag %h", last_event[15:0]));
    end

    // APB read of the identifier
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 12'h000;
    @(negedge pclk) apb_penable <= 1'b1;
    for (int cycle = 0; apb_pready !== 1'b1; cycle++) begin
      if (cycle == 100) begin
        traffic_failure("no apb_pready within 100 pclk cycles");
      end
      @(posedge pclk);
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    $display("XPROP APB read of 0x000: %h, error %b", read_data, read_error);
    if (read_data !== ID_VALUE) begin
      traffic_failure($sformatf("the identifier reads %h", read_data));
    end
    repeat (10) @(posedge pclk);
    report();
  end

endmodule
