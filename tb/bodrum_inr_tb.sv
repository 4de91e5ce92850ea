`timescale 1ns/1ps

module bodrum_inr_tb;
  import bodrum_inr_model_pkg::*;
  import bodrum_inr_tb_pkg::*;

  // CLOCKS AND RESETS

  real          clk_period;
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  longint       cycle;

  // PORTS

  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [63:0]  req_data;
  logic         req_valid;
  logic         req_ready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [63:0]  evt_data;
  logic         evt_valid;
  logic         evt_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REGISTER MAP

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_TICK_DIV    = 12'h004;
  localparam logic [11:0] ADDR_MIN_K       = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_DROP_COUNT  = 12'h010;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h4252_0001;
  localparam int          NEVER_DEADLINE = 16'hFFFF;

  // BENCH STATE

  typedef enum int {
    READY_ALWAYS,
    READY_NEVER,
    READY_RANDOM,
    READY_PULSE
  } ready_mode_t;

  typedef enum int {
    KEEPUP_IN_TURN,
    KEEPUP_RANDOM,
    KEEPUP_LOCKSTEP
  } keepup_order_t;

  string        test_name;
  bit           trace;
  inr_model     model;
  inr_stimulus  source;
  int           errors;
  int           stimulus_reported;

  beat_t        ingress_offer;
  int           ingress_wait;
  request_t     request_offer;
  int           request_wait;

  ready_mode_t  egress_mode;
  int           egress_percent;
  int           egress_pulse_gap;
  int           egress_pulse_count;
  ready_mode_t  event_mode;
  int           event_percent;

  bit           core_in_reset;
  int           reset_edges;
  int           apb_reset_edges;
  bit           checks_on;
  bit           apb_checks_on;

  inr_slot      drain_slot;
  int           drain_beat;
  inr_slot      drained_queue[$];

  longint       accepted_requests;
  longint       events_seen;
  longint       egress_beats;
  longint       total_requests;
  longint       total_events;
  longint       ingress_beats;

  bit           measure_on;
  longint       source_starved;
  longint       measure_beats;
  longint       measure_first;
  longint       measure_last;

  logic [255:0] last_m_data;
  logic [31:0]  last_m_user;
  logic         last_m_last;
  logic         last_m_valid;
  logic         last_m_ready;
  logic [63:0]  last_evt_data;
  logic         last_evt_valid;
  logic         last_evt_ready;

  logic [15:0]  tag_fill_counter;

  // REPORTING

  function automatic void fail(string what);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
  endfunction

  function automatic void note_stimulus();
    while (stimulus_reported < model.stimulus_errors.size()) begin
      fail({"stimulus: ", model.stimulus_errors[stimulus_reported]});
      stimulus_reported++;
    end
  endfunction

  // CLOCKS

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // PORT MONITORS AND DRIVERS

  always @(posedge clk) begin
    bit ingress_done;
    bit request_done;

    cycle = cycle + 1;
    ingress_done = s_axis_tvalid && s_axis_tready === 1'b1;
    request_done = req_valid && req_ready === 1'b1;

    // reset window
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready is not 0 while the core is in reset");
        if (req_ready !== 1'b0)
          fail("req_ready is not 0 while the core is in reset");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is not 0 while the core is in reset");
        if (evt_valid !== 1'b0)
          fail("evt_valid is not 0 while the core is in reset");
      end
    end

    // known outputs
    if (checks_on && rst_n) begin
      if ($isunknown({s_axis_tready, req_ready, m_axis_tvalid, evt_valid}))
        fail("a handshake output is unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
        fail("egress payload is unknown while valid");
      if (evt_valid === 1'b1 && $isunknown(evt_data))
        fail("event payload is unknown while valid");
    end

    // ingress
    if (ingress_done && !core_in_reset) begin
      bit summed;
      ingress_beats++;
      summed = !model.trailing;
      model.beat(cycle, s_axis_tdata, s_axis_tuser, s_axis_tlast);
      note_stimulus();
      // A beat summed into a slot whose drain has begun would be lost.
      if (summed && model.cell_accepted && model.cell_slot != null && model.cell_slot.draining)
        fail($sformatf("a beat of tag %h is summed after its slot began to drain", model.cell_slot.tag));
      if (measure_on) begin
        if (measure_beats == 0)
          measure_first = cycle;
        measure_last = cycle;
        measure_beats++;
      end
    end

    // requests, judged on the counts before this edge
    if (checks_on && rst_n && req_ready === 1'b1 && accepted_requests - events_seen >= 16)
      fail("req_ready is 1 with 16 slots in use or reserved");
    if (request_done && trace)
      $display("cycle %0d: request %h%s", cycle, req_data, core_in_reset ? " in reset" : "");
    if (request_done && !core_in_reset) begin
      void'(model.request(cycle, req_data));
      accepted_requests++;
      total_requests++;
    end

    // egress
    if (checks_on && rst_n && m_axis_tvalid === 1'b1 && m_axis_tready)
      check_egress();
    if (checks_on && rst_n && evt_valid === 1'b1 && evt_ready)
      check_event();

    // handshake rules
    if (checks_on && rst_n && reset_edges == 0) begin
      if (last_m_valid === 1'b1 && !last_m_ready) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid withdrawn before its transfer");
        else if (m_axis_tdata !== last_m_data || m_axis_tuser !== last_m_user || m_axis_tlast !== last_m_last)
          fail("egress payload changed before its transfer");
      end
      if (last_evt_valid === 1'b1 && !last_evt_ready) begin
        if (evt_valid !== 1'b1)
          fail("evt_valid withdrawn before its transfer");
        else if (evt_data !== last_evt_data)
          fail("event payload changed before its transfer");
      end
    end
    last_m_valid = m_axis_tvalid;
    last_m_ready = m_axis_tready;
    last_m_data = m_axis_tdata;
    last_m_user = m_axis_tuser;
    last_m_last = m_axis_tlast;
    last_evt_valid = evt_valid;
    last_evt_ready = evt_ready;
    last_evt_data = evt_data;
    if (rst_n)
      reset_edges = 0;

    if (measure_on && measure_beats > 0 && !s_axis_tvalid && source.beats.size() == 0)
      source_starved++;

    // ingress source
    if (ingress_done || !s_axis_tvalid) begin
      if (source.beats.size() > 0 && ingress_wait >= source.beats[0].gap) begin
        ingress_offer = source.beats.pop_front();
        ingress_wait = 0;
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= ingress_offer.data;
        s_axis_tuser <= ingress_offer.user;
        s_axis_tlast <= ingress_offer.last;
      end
      else begin
        if (source.beats.size() > 0)
          ingress_wait++;
        s_axis_tvalid <= 1'b0;
        // The payload means nothing without TVALID, so it changes at random
        // in every idle cycle, also between the beats of a cell.
        s_axis_tdata <= source.random_beat(1);
        s_axis_tuser <= {$urandom, $urandom};
        s_axis_tlast <= 1'($urandom_range(1, 0));
      end
    end

    // request source
    if (request_done || !req_valid) begin
      if (source.requests.size() > 0 && request_wait >= source.requests[0].gap) begin
        request_offer = source.requests.pop_front();
        request_wait = 0;
        req_valid <= 1'b1;
        req_data <= request_offer.word;
      end
      else begin
        if (source.requests.size() > 0)
          request_wait++;
        req_valid <= 1'b0;
        req_data <= {$urandom, $urandom};
      end
    end

    // egress and event sinks
    case (egress_mode)
      READY_NEVER: m_axis_tready <= 1'b0;
      READY_RANDOM: m_axis_tready <= ($urandom_range(99, 0) < egress_percent);
      READY_PULSE: begin
        if (egress_pulse_count >= egress_pulse_gap) begin
          m_axis_tready <= 1'b1;
          egress_pulse_count = 0;
        end
        else begin
          m_axis_tready <= 1'b0;
          egress_pulse_count++;
        end
      end
      default: m_axis_tready <= 1'b1;
    endcase
    case (event_mode)
      READY_NEVER: evt_ready <= 1'b0;
      READY_RANDOM: evt_ready <= ($urandom_range(99, 0) < event_percent);
      default: evt_ready <= 1'b1;
    endcase
  end

  // SCOREBOARD

  function automatic void check_egress();
    int           row;
    int           half;
    bit           last;
    logic [255:0] data;
    logic [31:0]  user;

    egress_beats++;
    if (drain_slot == null) begin
      drain_slot = model.drain_candidate(m_axis_tuser[15:0]);
      drain_beat = 0;
      if (drain_slot == null) begin
        fail($sformatf("egress beat for tag %h, which has no closed slot", m_axis_tuser[15:0]));
        return;
      end
      start_drain(drain_slot);
    end

    row = drain_beat / 2;
    half = drain_beat % 2;
    last = (drain_beat == 8 * drain_slot.cells - 1);
    data = drain_slot.egress_data(row, half);
    user = drain_slot.egress_user(row, half);
    if (m_axis_tuser !== user)
      fail($sformatf("egress TUSER %h, expected %h (tag %h row %0d half %0d)", m_axis_tuser, user, drain_slot.tag, row, half));
    if (m_axis_tlast !== last)
      fail($sformatf("egress TLAST %b, expected %b (tag %h row %0d half %0d)", m_axis_tlast, last, drain_slot.tag, row, half));
    if (m_axis_tdata !== data) begin
      for (int lane = 0; lane < 16; lane++)
        if (m_axis_tdata[16*lane +: 16] !== data[16*lane +: 16]) begin
          fail($sformatf("egress lane %0d of tag %h row %0d is %h, expected %h (sum %h, n %0d, k %0d)",
                         16 * half + lane, drain_slot.tag, row, m_axis_tdata[16*lane +: 16], data[16*lane +: 16],
                         drain_slot.sums[row][16*half + lane], drain_slot.n(),
                         drain_slot.written[row] ? drain_slot.cell_k(row / 4) : 0));
          break;
        end
    end

    drain_beat++;
    if (last) begin
      drained_queue.push_back(drain_slot);
      drain_slot = null;
      drain_beat = 0;
    end
  endfunction

  // First egress beat of a slot: its close must be possible by now, and no
  // slot that surely closed earlier may still wait.
  function automatic void start_drain(inr_slot slot);
    slot.draining = 1;
    slot.slot_number = int'(m_axis_tuser[25:22]);
    if (!slot.complete && cycle <= slot.expiry_min())
      fail($sformatf("slot of tag %h drains before it could close", slot.tag));
    // A slot closes only after the ending beat of a cell in progress, and
    // that beat crossed the port before the close.
    if (model.cell_accepted && model.cell_slot == slot && model.beat_index != 0)
      fail($sformatf("slot of tag %h drains while one of its cells is in progress", slot.tag));
    foreach (model.slots[i]) begin
      inr_slot other;
      other = model.slots[i];
      if (other == slot)
        continue;
      if (!other.draining && other.close_max() != NEVER && slot.close_min() != NEVER &&
          other.close_max() + MARGIN < slot.close_min())
        fail($sformatf("slot of tag %h drains ahead of the slot of tag %h, which closed earlier", slot.tag, other.tag));
      if (other.draining && !other.evented && other.slot_number == slot.slot_number)
        fail($sformatf("slot number %0d given to tags %h and %h at once", slot.slot_number, other.tag, slot.tag));
    end
  endfunction

  function automatic void check_event();
    inr_slot     slot;
    logic [63:0] word;
    if (drained_queue.size() == 0) begin
      fail($sformatf("event %h with no drained slot waiting for it", evt_data));
      return;
    end
    slot = drained_queue.pop_front();
    word = slot.event_word();
    if (evt_data !== word)
      fail($sformatf("event %h, expected %h (tag %h)", evt_data, word, slot.tag));
    slot.evented = 1;
    slot.event_time = cycle;
    events_seen++;
    total_events++;
  endfunction

  // WAITS

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_ingress_idle();
    int waited;
    waited = 0;
    while ((source.beats.size() > 0 || s_axis_tvalid) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (source.beats.size() > 0 || s_axis_tvalid)
      fail("ingress beats still waiting after 20000 cycles");
  endtask

  task automatic wait_requests_idle();
    int waited;
    waited = 0;
    while ((source.requests.size() > 0 || req_valid) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (source.requests.size() > 0 || req_valid)
      fail("requests still waiting after 20000 cycles");
  endtask

  // Cells of a tag go out only after its request transferred and the
  // opening bound has passed.
  task automatic wait_open();
    wait_requests_idle();
    wait_cycles(64);
  endtask

  task automatic wait_events(longint count, int limit);
    int waited;
    waited = 0;
    while (events_seen < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (events_seen < count)
      fail($sformatf("%0d events after %0d cycles, expected %0d", events_seen, limit, count));
  endtask

  task automatic wait_all_done(int limit);
    int waited;
    wait_ingress_idle();
    wait_requests_idle();
    waited = 0;
    while (!model.all_done() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    foreach (model.slots[i])
      if (!model.slots[i].evented)
        fail($sformatf("slot of tag %h (request %0d) produced no event", model.slots[i].tag, model.slots[i].index));
  endtask

  // APB MASTER

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    aborted = 0;
    rdata = '0;
    error = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        break;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("APB access to %h never completed", addr));
        aborted = 1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, output bit error);
    bit aborted;
    apb_access(0, addr, '0, rdata, error, aborted);
    if (aborted)
      fail($sformatf("APB read of %h aborted", addr));
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    bit          aborted;
    apb_access(1, addr, wdata, unused, error, aborted);
    if (aborted)
      fail($sformatf("APB write of %h aborted", addr));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    bit          error;
    apb_read(addr, value, error);
    if (error)
      fail($sformatf("APB read of %h gave PSLVERR", addr));
    if ((value & mask) !== (want & mask))
      fail($sformatf("APB read of %h gave %h, expected %h (mask %h)", addr, value, want, mask));
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] value);
    bit error;
    apb_write(addr, value, error);
    if (error)
      fail($sformatf("APB write of %h gave PSLVERR", addr));
  endtask

  task automatic set_tick_div(int value);
    expect_write(ADDR_TICK_DIV, 32'(value));
    model.tick_period = value + 1;
    // The prescaler may be anywhere in its old period when the write lands.
    wait_cycles(1000);
  endtask

  // Counters and status against the model, at a quiet moment.
  task automatic check_counters();
    expect_read(ADDR_DROP_COUNT, 32'(model.drop_count));
    expect_read(ADDR_FRAME_COUNT, 32'(model.frame_count));
    expect_read(ADDR_STATUS, {19'd0, 5'(model.slots_in_use()), 7'd0, model.status_framing});
  endtask

  // RESETS

  task automatic flush_bench();
    model.reset();
    source.beats.delete();
    source.requests.delete();
    s_axis_tvalid = 1'b0;
    req_valid = 1'b0;
    ingress_wait = 0;
    request_wait = 0;
    drain_slot = null;
    drain_beat = 0;
    drained_queue.delete();
    accepted_requests = 0;
    events_seen = 0;
    stimulus_reported = 0;
    model.stimulus_errors.delete();
  endtask

  // Core reset, asserted between clock edges. A transfer in its first two
  // edges is legal and lost, so the task returns after three edges, and new
  // offers made then must wait for ready to rise.
  task automatic assert_core_reset();
    @(negedge clk);
    #(clk_period * 0.2);
    rst_n = 1'b0;
    core_in_reset = 1;
    flush_bench();
    repeat (3)
      @(posedge clk);
  endtask

  // Releases so that rst_n stays low over the given number of rising edges.
  task automatic release_core_reset(int cycles_low);
    repeat (cycles_low - 3)
      @(posedge clk);
    @(negedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    core_in_reset = 0;
  endtask

  task automatic apb_reset(int cycles_low);
    @(posedge pclk);
    #2.3;
    presetn = 1'b0;
    apb_checks_on = 0;
    repeat (cycles_low)
      @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    apb_checks_on = 1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready did not rise after reset");
  endtask

  // Both resets from power-up; the resets run uses the minimum lengths.
  task automatic power_up_reset(int core_cycles, int apb_cycles);
    fork
      begin
        assert_core_reset();
        release_core_reset(core_cycles);
      end
      apb_reset(apb_cycles);
    join
    wait_core_ready();
    checks_on = 1;
  endtask

  // APB outputs, from the third pclk edge of a reset on
  always @(posedge pclk) begin
    if (!presetn)
      apb_reset_edges++;
    else
      apb_reset_edges = 0;
    if (apb_reset_edges >= 3 && apb_pready !== 1'b0)
      fail("apb_pready is not 0 while presetn is low");
    if (apb_checks_on && presetn && $isunknown(apb_pready))
      fail("apb_pready is unknown");
    if (apb_checks_on && presetn && apb_pready === 1'b1 && $isunknown({apb_prdata, apb_pslverr}))
      fail("APB read data or PSLVERR unknown with PREADY");
  end

  // FINISH

  // A run of several parts checks each part's end here and reports once.
  task automatic finish_part(int limit = 20000);
    egress_mode = READY_ALWAYS;
    event_mode = READY_ALWAYS;
    wait_all_done(limit);
    wait_cycles(20);
    if (drain_slot != null)
      fail($sformatf("slot of tag %h left its drain unfinished", drain_slot.tag));
    if (drained_queue.size() != 0)
      fail("a drained slot has no event");
    check_counters();
  endtask

  task automatic finish_run(int limit = 20000);
    finish_part(limit);
    note_stimulus();
    $display("ingress beats %0d, egress beats %0d, requests %0d, events %0d, cycles %0d (since the last core reset: %0d requests, %0d events)",
             ingress_beats, egress_beats, total_requests, total_events, cycle, accepted_requests, events_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Throughput from the first to the last beat of a measured stream.
  function automatic real measured_rate();
    if (measure_beats == 0)
      return 0.0;
    return real'(measure_beats) / real'(measure_last - measure_first + 1);
  endfunction

  // MODEL CHECK

  // Hand-computed cases, so that a broken model cannot agree with a broken
  // design.
  task automatic check_model();
    logic [31:0] add_cases [16][3] = '{
      '{32'h3F80_0000, 32'h3F80_0000, 32'h4000_0000},
      '{32'h3FC0_0000, 32'hBFC0_0000, 32'h0000_0000},
      '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000},
      '{32'h0000_0000, 32'h8000_0000, 32'h0000_0000},
      '{32'h8000_0000, 32'h8040_0000, 32'h8000_0000},
      '{32'h3F80_0000, 32'h0040_0000, 32'h3F80_0000},
      '{32'h00C0_0000, 32'h8080_0000, 32'h0000_0000},
      '{32'h80C0_0000, 32'h0080_0000, 32'h8000_0000},
      '{32'h7F7F_0000, 32'h7F7F_0000, 32'h7F80_0000},
      '{32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000},
      '{32'h7F80_0000, 32'h3F80_0000, 32'h7F80_0000},
      '{32'h7F81_0000, 32'h3F80_0000, 32'h7FC0_0000},
      '{32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000},
      '{32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002},
      '{32'h3F80_0000, 32'hB380_0000, 32'h3F7F_FFFF},
      '{32'h3FFF_FFFF, 32'h33C0_0000, 32'h4000_0000}
    };
    logic [31:0] lane_cases [9][4] = '{
      '{32'h3F80_0000, 8, 3, 32'h402B},
      '{32'h3F80_8000, 2, 2, 32'h3F80},
      '{32'h3F81_8000, 2, 2, 32'h3F82},
      '{32'h3F80_0000, 0, 0, 32'h0000},
      '{32'h7FC0_0000, 8, 3, 32'h7FC0},
      '{32'hFF80_0000, 8, 3, 32'hFF80},
      '{32'h8000_0000, 8, 3, 32'h8000},
      '{32'h7F7F_0000, 8, 1, 32'h7F80},
      '{32'hC040_0000, 3, 2, 32'hC090}
    };
    foreach (add_cases[i])
      if (inr_number::fp32_add(add_cases[i][0], add_cases[i][1]) !== add_cases[i][2])
        fail($sformatf("model: %h + %h gives %h, expected %h", add_cases[i][0], add_cases[i][1],
                       inr_number::fp32_add(add_cases[i][0], add_cases[i][1]), add_cases[i][2]));
    foreach (lane_cases[i])
      if (inr_number::drain_lane(lane_cases[i][0], int'(lane_cases[i][1]), int'(lane_cases[i][2])) !== lane_cases[i][3][15:0])
        fail($sformatf("model: %h scaled by %0d/%0d gives %h, expected %h", lane_cases[i][0], lane_cases[i][1],
                       lane_cases[i][2], inr_number::drain_lane(lane_cases[i][0], int'(lane_cases[i][1]), int'(lane_cases[i][2])),
                       lane_cases[i][3][15:0]));
    if (inr_number::fp32_ratio(8, 3) !== 32'h402A_AAAB)
      fail("model: 8/3 is not 0x402AAAAB");
    if (inr_number::fp32_ratio(8, 7) !== 32'h3F92_4925)
      fail("model: 8/7 is not 0x3F924925");
  endtask

  // TESTS

  // A drain that waits with room for one result row does not pace the
  // ingress, because the lag counts only beats that pass a drain with room
  // for two (specification, Ingress pacing). A slot of one peer closes behind
  // a held egress, so its drains wait with no room. One egress row then
  // frees one entry while 448 read-modify-write beats of two slots stream at
  // one a cycle and leave no bank idle, so the drain waits with room for one
  // row throughout, and the port must take every beat in its own cycle.
  task automatic test_pacing_one_row();
    longint mark;
    longint span;

    power_up_reset(16, 6);
    source.send_request(16'h7A00, 8'h01, 8, NEVER_DEADLINE);
    source.send_request(16'h7A01, 8'hFF, 8, NEVER_DEADLINE);
    source.send_request(16'h7A02, 8'hFF, 8, NEVER_DEADLINE);
    wait_open();
    for (int s = 1; s < 3; s++)
      for (int c = 0; c < 8; c++)
        source.send_cell(16'h7A00 + 16'(s), 0, c);
    wait_ingress_idle();

    egress_mode = READY_NEVER;
    for (int c = 0; c < 8; c++)
      source.send_cell(16'h7A00, 0, c);
    wait_ingress_idle();
    wait_cycles(100);

    measure_start();
    for (int p = 1; p < 8; p++)
      for (int s = 1; s < 3; s++)
        for (int c = 0; c < 8; c++)
          source.send_cell(16'h7A00 + 16'(s), p, c);
    while (measure_beats < 32)
      @(negedge clk);
    mark = egress_beats;
    egress_mode = READY_ALWAYS;
    while (egress_beats < mark + 1)
      @(negedge clk);
    egress_mode = READY_NEVER;
    wait_ingress_idle_within(2000, "stream behind a drain with room for one row");
    measure_on = 0;
    span = measure_last - measure_first + 1;
    $display("FIGURE one_row_room_cycles %0d", span);
    if (egress_beats != mark + 2)
      fail($sformatf("%0d egress beats left while one row was let out", egress_beats - mark));
    if (measure_beats != 448 || span != 448)
      fail($sformatf("%0d beats behind a drain with room for one row took %0d cycles", measure_beats, span));
    finish_part();
  endtask


  // Newest slot of a tag, for waits on its event.
  function automatic inr_slot newest_slot(logic [15:0] tag);
    for (int i = model.slots.size() - 1; i >= 0; i--)
      if (model.slots[i].tag == tag)
        return model.slots[i];
    return null;
  endfunction

  task automatic wait_slot_event(inr_slot slot, int limit);
    int waited;
    waited = 0;
    while (!slot.evented && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!slot.evented)
      fail($sformatf("no event for tag %h after %0d cycles", slot.tag, limit));
  endtask

  task automatic wait_ingress_idle_within(int limit, string what);
    int waited;
    waited = 0;
    while ((source.beats.size() > 0 || s_axis_tvalid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (source.beats.size() > 0 || s_axis_tvalid)
      fail($sformatf("ingress stalled: %s", what));
  endtask

  task automatic measure_start();
    measure_beats = 0;
    measure_first = 0;
    measure_last = 0;
    source_starved = 0;
    measure_on = 1;
  endtask

  // Sustained eight-peer traffic over a ring of slots. Each slot's 64 cells
  // are spread at random over the time of three slots, so slots overlap and
  // rows recur at mixed distances. A slot is requested twelve chunks before
  // its first cell is queued, and the queue is kept two chunks deep, so the
  // source never runs dry while the engine takes beats. The same traffic
  // then runs in cell-major and in peer-major order, and the least of the
  // three rates is the eight-peer figure.
  task automatic test_workload();
    localparam int SLOTS = 24;
    localparam int SPREAD = 192;
    localparam int CHUNK = 16;
    int  keys [SLOTS][8][8];
    int  chunks;
    real rate;
    real cell_major_rate;
    real peer_major_rate;
    real least;
    longint starved;

    power_up_reset(16, 6);
    for (int s = 0; s < SLOTS; s++)
      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 8; p++)
          keys[s][c][p] = s * 64 + $urandom_range(SPREAD - 1, 0);
    chunks = (SLOTS * 64 + SPREAD) / CHUNK;

    for (int s = 0; s < 3; s++)
      source.send_request(16'h1000 + 16'(s), 8'hFF, 8, NEVER_DEADLINE);
    wait_open();
    measure_start();
    for (int chunk = 0; chunk < chunks; chunk++) begin
      if (chunk % 4 == 0 && chunk / 4 + 3 < SLOTS)
        source.send_request(16'h1000 + 16'(chunk / 4 + 3), 8'hFF, 8, NEVER_DEADLINE);
      while (source.beats.size() > 2 * 4 * CHUNK)
        @(negedge clk);
      for (int key = chunk * CHUNK; key < (chunk + 1) * CHUNK; key++)
        for (int s = 0; s < SLOTS; s++)
          for (int c = 0; c < 8; c++)
            for (int p = 0; p < 8; p++)
              if (keys[s][c][p] == key)
                source.send_cell(16'h1000 + 16'(s), p, c);
    end
    starved = source_starved;
    wait_ingress_idle_within(20000, "eight-peer stream");
    measure_on = 0;
    rate = measured_rate();
    $display("FIGURE eight_peer_random_beats_per_cycle %0.4f", rate);
    if (rate < 0.85)
      fail($sformatf("eight-peer throughput %0.4f is below 0.85", rate));
    if (starved != 0)
      fail($sformatf("the source ran dry in %0d cycles of the measured stream", starved));
    finish_part();
    // Power is read over the random interleave and its drain alone, the
    // stimulus of the earlier releases' power figures.
    $display("FIGURE workload_random_end_ns %0.0f", $realtime);

    // cell-major and peer-major orders
    eight_peer_stream(16'h1100, 0, cell_major_rate);
    $display("FIGURE eight_peer_cell_major_beats_per_cycle %0.4f", cell_major_rate);
    finish_part();
    eight_peer_stream(16'h1200, 1, peer_major_rate);
    $display("FIGURE eight_peer_peer_major_beats_per_cycle %0.4f", peer_major_rate);
    least = rate;
    if (cell_major_rate < least)
      least = cell_major_rate;
    if (peer_major_rate < least)
      least = peer_major_rate;
    $display("FIGURE eight_peer_beats_per_cycle %0.4f", least);
    if (least < 0.85)
      fail($sformatf("eight-peer throughput %0.4f, the least over random, cell-major and peer-major order, is below 0.85",
                     least));
    finish_run();
  endtask

  // Rows recur no closer than eight beats, so every beat must be taken in
  // its own cycle.
  task automatic test_fullrate();
    real rate;
    power_up_reset(16, 6);
    for (int s = 0; s < 6; s++)
      source.send_request(16'h2000 + 16'(s), 8'hFF, 2, NEVER_DEADLINE);
    source.send_request(16'h2010, 8'h01, 8, NEVER_DEADLINE);
    source.send_request(16'h2011, 8'h40, 8, NEVER_DEADLINE);
    wait_open();

    for (int s = 0; s < 6; s++) begin
      for (int p = 0; p < 8; p++) begin
        source.send_cell(16'h2000 + 16'(s), p, 0);
        source.send_cell(16'h2000 + 16'(s), p, 1);
      end
      if (s == 2)
        for (int c = 0; c < 8; c++)
          source.send_cell(16'h2010, 0, c);
      if (s == 4)
        for (int c = 0; c < 8; c++)
          source.send_cell(16'h2011, 6, c);
    end

    measure_start();
    wait_ingress_idle_within(5000, "full-rate stream");
    measure_on = 0;
    rate = measured_rate();
    $display("FIGURE fullrate_beats_per_cycle %0.4f", rate);
    if (measure_beats != measure_last - measure_first + 1)
      fail($sformatf("full-rate stream took %0d beats in %0d cycles", measure_beats, measure_last - measure_first + 1));
    finish_part();
  endtask

  // Deadline closes with k below n, k = 0, an empty mask and deadline 0.
  task automatic test_partial();
    power_up_reset(16, 6);
    set_tick_div(15);
    source.send_request(16'h4001, 8'hFF, 4, 24);
    source.send_request(16'h4002, 8'h07, 2, 24);
    source.send_request(16'h4003, 8'h7F, 1, 24);
    source.send_request(16'h4004, 8'h1F, 3, 24);
    source.send_request(16'h4005, 8'h0F, 2, 0);
    source.send_request(16'h4006, 8'h00, 3, 24);
    source.send_request(16'h4007, 8'h03, 1, 24);
    wait_open();

    // 4001: k = 4, 3, 1 and 0 for its four cells
    for (int p = 0; p < 4; p++)
      source.send_cell(16'h4001, p, 0);
    for (int p = 0; p < 3; p++)
      source.send_cell(16'h4001, p, 1);
    source.send_cell(16'h4001, 0, 2);
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < 2; p++)
        source.send_cell(16'h4002, p, c);
    for (int p = 0; p < 6; p++)
      source.send_cell(16'h4003, p, 0);
    for (int p = 0; p < 5; p++)
      source.send_cell(16'h4004, p, 0);
    for (int p = 0; p < 3; p++)
      source.send_cell(16'h4004, p, 1);
    for (int p = 1; p < 5; p++)
      source.send_cell(16'h4004, p, 2);
    source.send_cell(16'h4005, 0, 0);
    source.send_cell(16'h4005, 1, 1);
    source.send_cell(16'h4007, 1, 0);
    source.send_cell(16'h4007, 0, 0);
    wait_ingress_idle();
    wait_events(7, 3000);

    // a late cell after a deadline close
    source.send_request(16'h4008, 8'h03, 1, 8);
    wait_open();
    source.send_cell(16'h4008, 1, 0);
    wait_cycles(250);
    source.send_cell(16'h4008, 0, 0);
    wait_all_done(3000);

    scale_every_pair();
    deadline_every_slot();
    finish_run();
  endtask

  function automatic void shuffle_first(ref int values [8], input int count);
    int pick;
    int held;
    for (int i = count - 1; i > 0; i--) begin
      pick = $urandom_range(i, 0);
      held = values[i];
      values[i] = values[pick];
      values[pick] = held;
    end
  endfunction

  // Every pair 1 <= k <= n <= 8 of the scale table. The slot of n peers has
  // n cells and cell c is sent by c + 1 of its peers, so every slot but the
  // one-peer slot closes on its deadline.
  task automatic scale_every_pair();
    int         members [8];
    logic [7:0] masks [8];
    int         senders [8][8][8];
    inr_slot    probes [8];
    int         count;

    // random peers for each slot and cell
    for (int n = 1; n <= 8; n++) begin
      for (int p = 0; p < 8; p++)
        members[p] = p;
      shuffle_first(members, 8);
      masks[n - 1] = '0;
      for (int p = 0; p < n; p++)
        masks[n - 1][members[p]] = 1'b1;
      for (int c = 0; c < n; c++) begin
        shuffle_first(members, n);
        for (int p = 0; p < n; p++)
          senders[n - 1][c][p] = members[p];
      end
    end

    for (int n = 1; n <= 8; n++)
      source.send_request(16'h4300 + 16'(n), masks[n - 1], n, 80);
    wait_open();
    for (int n = 1; n <= 8; n++)
      probes[n - 1] = newest_slot(16'h4300 + 16'(n));

    // Slots take turns cell by cell, and a slot's own cells go round its cell
    // indices, so that rows seldom recur close enough to stall the stream.
    for (int round = 0; round < 8; round++)
      for (int c = round; c < 8; c++)
        for (int n = c + 1; n <= 8; n++)
          source.send_cell(16'h4300 + 16'(n), senders[n - 1][c][round], c);
    wait_all_done(3000);

    for (int n = 1; n <= 8; n++) begin
      count = 0;
      for (int c = 0; c < n; c++)
        if (probes[n - 1] != null && probes[n - 1].cell_k(c) == c + 1)
          count++;
      if (probes[n - 1] == null || count != n || probes[n - 1].complete != (n == 1))
        fail($sformatf("scale probe of n = %0d did not close with k = 1 to %0d", n, n));
    end
  endtask

  task automatic wait_until(longint target);
    if (target == NEVER) begin
      fail("wait for a time that the model cannot bound");
      return;
    end
    while (cycle < target)
      @(negedge clk);
  endtask

  // All sixteen slots at once, each closing on its own deadline. Peer 1
  // sends just ahead of the earliest expiry and must be summed, peer 2 just
  // behind the latest and must be dropped. Then deadlines with bit 15 set
  // must hold every slot open well past their low bits.
  task automatic deadline_every_slot();
    inr_slot probes [16];

    for (int s = 0; s < 16; s++)
      source.send_request(16'h4100 + 16'(s), 8'h07, 1, 16 + 8 * s);
    wait_open();
    for (int s = 0; s < 16; s++) begin
      probes[s] = newest_slot(16'h4100 + 16'(s));
      source.send_cell(16'h4100 + 16'(s), 0, 0);
    end
    for (int s = 0; s < 16; s++) begin
      wait_until(probes[s].expiry_min() - MARGIN - 8);
      source.send_cell(probes[s].tag, 1, 0);
      wait_until(probes[s].expiry_max() + MARGIN + 2);
      source.send_cell(probes[s].tag, 2, 0);
    end
    wait_all_done(3000);
    for (int s = 0; s < 16; s++)
      if (probes[s].complete || probes[s].cell_k(0) != 2)
        fail($sformatf("deadline probe of tag %h was not judged as timed out with k = 2", probes[s].tag));

    // bit 15 of the deadline
    for (int s = 0; s < 16; s++)
      source.send_request(16'h4200 + 16'(s), 8'h03, 1, 16'h8004);
    wait_open();
    for (int s = 0; s < 16; s++)
      source.send_cell(16'h4200 + 16'(s), 0, 0);
    wait_cycles(20 * 16);
    for (int s = 0; s < 16; s++)
      source.send_cell(16'h4200 + 16'(s), 1, 0);
  endtask

  // Every drop rule and framing error, and a deadline inside a cell.
  task automatic test_drops();
    logic [63:0] trailing_user;
    power_up_reset(16, 6);
    set_tick_div(15);
    source.send_request(16'h5001, 8'h0F, 2, NEVER_DEADLINE);
    source.send_request(16'h5002, 8'h07, 1, 30);
    source.send_request(16'h5003, 8'h01, 1, NEVER_DEADLINE);
    wait_open();

    source.send_cell(16'h7777, 0, 0);
    source.send_cell(16'h5001, 5, 0);
    source.send_cell(16'h5001, 0, 2);
    source.send_cell(16'h5001, 0, 0);
    source.send_cell(16'h5001, 0, 0);
    source.send_cell(16'h5001, 1, 0, 2);

    // no TLAST on the fourth beat; the next three beats carry a good
    // descriptor and must still be dropped
    source.send_cell(16'h5001, 2, 0, 4, 0, 0);
    trailing_user = source.cell_user(16'h5001, 3, 1);
    source.push_beat(source.random_beat(0), trailing_user, 0, 0);
    source.push_beat(source.random_beat(0), trailing_user, 0, 0);
    source.push_beat(source.random_beat(0), trailing_user, 1, 0);

    source.send_cell(16'h7778, 0, 0, 1);
    source.send_cell(16'h5003, 0, 0);
    source.send_cell(16'h5002, 0, 0);

    // This cell starts far ahead of the deadline and ends far behind it.
    source.push_beat(source.random_beat(0), source.cell_user(16'h5002, 1, 0), 0, 0);
    source.push_beat(source.random_beat(0), source.cell_user(16'h5002, 1, 0), 0, 160);
    source.push_beat(source.random_beat(0), source.cell_user(16'h5002, 1, 0), 0, 160);
    source.push_beat(source.random_beat(0), source.cell_user(16'h5002, 1, 0), 1, 160);
    source.send_cell(16'h5002, 2, 0);

    source.send_cell(16'h5001, 1, 1);
    source.send_cell(16'h5001, 2, 1);
    source.send_cell(16'h5001, 3, 0);
    source.send_cell(16'h5001, 3, 1);
    source.send_cell(16'h5001, 0, 1);
    wait_ingress_idle();
    wait_all_done(3000);
    check_counters();

    // sticky status and counter clears
    expect_write(ADDR_STATUS, 32'h0000_0000);
    expect_read(ADDR_STATUS, 32'h0000_0001);
    expect_write(ADDR_STATUS, 32'h0000_0001);
    model.status_framing = 0;
    expect_write(ADDR_DROP_COUNT, 32'h0);
    model.drop_count = 0;
    expect_write(ADDR_FRAME_COUNT, 32'h0);
    model.frame_count = 0;
    finish_run();
  endtask

  // A row recurring 1 to 8 beats after its previous beat, and slots with one
  // or two peers, where most beats are first writes.
  task automatic test_recurrence();
    int  filler;
    real rate;

    power_up_reset(16, 6);
    source.send_request(16'h3000, 8'h03, 8, NEVER_DEADLINE);
    source.send_request(16'h3001, 8'hFF, 8, NEVER_DEADLINE);
    source.send_request(16'h3002, 8'h0F, 2, NEVER_DEADLINE);
    wait_open();

    // one-beat cells, distance d between the two beats of row 4(d-1)
    filler = 0;
    for (int d = 1; d <= 8; d++) begin
      source.send_cell(16'h3000, 0, d - 1, 1);
      for (int f = 0; f < d - 1; f++) begin
        source.send_cell(16'h3001, filler % 8, filler / 8, 1);
        filler++;
      end
      source.send_cell(16'h3000, 1, d - 1, 1);
    end

    // two- and three-beat cells, then four-beat cells 5, 6 and 7 apart
    source.send_cell(16'h3002, 0, 0, 2);
    source.send_cell(16'h3002, 1, 0, 2);
    source.send_cell(16'h3002, 2, 0, 3);
    source.send_cell(16'h3002, 3, 0, 3);
    for (int p = 0; p < 4; p++) begin
      source.send_cell(16'h3002, p, 1);
      if (p < 3) begin
        source.send_cell(16'h3001, filler % 8, filler / 8, p + 1);
        filler++;
      end
    end
    while (filler < 64) begin
      source.send_cell(16'h3001, filler % 8, filler / 8);
      filler++;
    end
    wait_ingress_idle();
    wait_all_done(4000);

    // few peers: one peer alone, then two peers four beats apart
    source.send_request(16'h3010, 8'h10, 8, NEVER_DEADLINE);
    source.send_request(16'h3011, 8'h21, 4, NEVER_DEADLINE);
    source.send_request(16'h3012, 8'h80, 8, NEVER_DEADLINE);
    wait_open();
    for (int c = 0; c < 8; c++)
      source.send_cell(16'h3010, 4, c);
    for (int c = 0; c < 4; c++) begin
      source.send_cell(16'h3011, 0, c);
      source.send_cell(16'h3011, 5, c);
    end
    for (int c = 0; c < 8; c++)
      source.send_cell(16'h3012, 7, c, 1 + c % 4);
    measure_start();
    wait_ingress_idle();
    measure_on = 0;
    rate = measured_rate();
    $display("FIGURE few_peer_beats_per_cycle %0.4f", rate);
    finish_run();
  endtask

  // Egress and events stalled while slots close on arrival and on deadline,
  // then egress paced so that rows stall between their two beats.
  task automatic test_backpressure();
    power_up_reset(16, 6);
    set_tick_div(15);
    egress_mode = READY_NEVER;
    event_mode = READY_NEVER;
    for (int s = 0; s < 3; s++)
      source.send_request(16'h8000 + 16'(s), 8'hFF, 4, NEVER_DEADLINE);
    for (int s = 0; s < 3; s++)
      source.send_request(16'h8010 + 16'(s), 8'h0F, 4, 40);
    wait_open();

    for (int c = 0; c < 4; c++)
      for (int p = 0; p < 8; p++)
        for (int s = 0; s < 3; s++) begin
          source.send_cell(16'h8000 + 16'(s), p, c);
          if (p < 2)
            source.send_cell(16'h8010 + 16'(s), p, c);
        end
    wait_ingress_idle_within(3000, "ingress must go on while egress is stalled");
    if (egress_beats != 0)
      fail("egress moved while m_axis_tready was 0");

    // all deadlines have passed; more slots close behind full drain queues
    wait_cycles(700);
    source.send_request(16'h8020, 8'h03, 2, NEVER_DEADLINE);
    source.send_request(16'h8021, 8'h01, 8, NEVER_DEADLINE);
    wait_open();
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < 2; p++)
        source.send_cell(16'h8020, p, c);
    for (int c = 0; c < 8; c++)
      source.send_cell(16'h8021, 0, c);
    wait_ingress_idle_within(1000, "ingress must go on while egress is stalled");
    wait_cycles(200);

    // one egress beat every 14 cycles: each row stalls between its beats
    egress_pulse_gap = 13;
    egress_pulse_count = 0;
    egress_mode = READY_PULSE;
    event_mode = READY_RANDOM;
    event_percent = 30;
    wait_cycles(800);

    egress_mode = READY_RANDOM;
    egress_percent = 50;
    event_percent = 50;
    source.send_request(16'h8030, 8'hFF, 2, NEVER_DEADLINE);
    wait_open();
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < 8; p++)
        source.send_cell(16'h8030, p, c);
    wait_cycles(1000);
    finish_run();
  endtask

  // All sixteen slots busy, a tag reopened while its old slot drains, and
  // every slot's rows reused with other bit patterns.
  task automatic test_slots();
    longint  accepted_before;
    inr_slot old_slot;

    power_up_reset(16, 6);
    for (int s = 0; s < 16; s++)
      source.send_request(16'h6000 + 16'(s), 8'h01, 1, NEVER_DEADLINE);
    source.send_request(16'h6100, 8'h01, 1, NEVER_DEADLINE);
    source.send_request(16'h6101, 8'h01, 1, NEVER_DEADLINE);
    wait_cycles(300);
    if (accepted_requests != 16)
      fail($sformatf("%0d requests accepted with 16 slots in use", accepted_requests));
    expect_read(ADDR_STATUS, 32'h0000_1000, 32'h0000_1F00);

    // close four slots behind a stalled egress: nothing frees
    egress_mode = READY_NEVER;
    for (int s = 0; s < 4; s++)
      source.send_cell(16'h6000 + 16'(s), 0, 0);
    wait_cycles(300);
    if (accepted_requests != 16)
      fail("a request was accepted before any slot was freed");
    egress_mode = READY_ALWAYS;
    wait_events(4, 2000);
    wait_requests_idle();
    wait_cycles(64);
    if (accepted_requests != 18)
      fail($sformatf("%0d requests accepted after four slots were freed", accepted_requests));

    // reopen 6004 while its old slot cannot drain; 6200 waits behind it
    egress_mode = READY_NEVER;
    source.send_cell(16'h6004, 0, 0);
    wait_ingress_idle();
    wait_cycles(100);
    old_slot = newest_slot(16'h6004);
    accepted_before = accepted_requests;
    source.send_request(16'h6004, 8'h01, 1, NEVER_DEADLINE);
    source.send_request(16'h6200, 8'h01, 1, NEVER_DEADLINE);
    wait_requests_idle();
    wait_cycles(8);
    source.send_cell(16'h6004, 0, 0);
    wait_cycles(300);
    if (accepted_requests != accepted_before + 2)
      fail("the reopened tag's request or the one behind it was refused");
    egress_mode = READY_ALWAYS;
    if (old_slot == null)
      fail("no slot of tag 6004 in the model");
    else
      wait_slot_event(old_slot, 2000);
    wait_cycles(150);
    source.send_cell(16'h6004, 0, 0);
    source.send_cell(16'h6200, 0, 0);
    for (int s = 5; s < 16; s++)
      source.send_cell(16'h6000 + 16'(s), 0, 0);
    source.send_cell(16'h6100, 0, 0);
    source.send_cell(16'h6101, 0, 0);
    wait_all_done(4000);

    // first round fills every row of all sixteen slots
    for (int s = 0; s < 16; s++)
      source.send_request(16'h6400 + 16'(s), 8'h01, 8, NEVER_DEADLINE);
    wait_open();
    for (int s = 0; s < 16; s++)
      for (int c = 0; c < 8; c++)
        source.send_pattern_cell(16'h6400 + 16'(s), 0, c, 4, 0);
    wait_all_done(6000);

    // second round: other bits, two peers, cell 7 left mostly unwritten
    for (int s = 0; s < 16; s++)
      source.send_request(16'h6500 + 16'(s), 8'h03, 8, NEVER_DEADLINE);
    wait_open();
    for (int s = 0; s < 16; s++)
      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 2; p++)
          source.send_pattern_cell(16'h6500 + 16'(s), p, c, c == 7 ? 1 : 4, 1);
    finish_run(8000);
  endtask

  // Every register: reset values, read and write, W1C, counter clears and
  // an unmapped address.
  task automatic test_apb();
    logic [31:0] value;
    bit          error;

    power_up_reset(16, 6);
    apb_checks_on = 1;
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_TICK_DIV, 32'd899);
    expect_read(ADDR_MIN_K, 32'd0);
    expect_read(ADDR_STATUS, 32'd0);
    expect_read(ADDR_DROP_COUNT, 32'd0);
    expect_read(ADDR_FRAME_COUNT, 32'd0);

    expect_write(ADDR_TICK_DIV, 32'hFFFF_1234);
    expect_read(ADDR_TICK_DIV, 32'h0000_1234);
    expect_write(ADDR_TICK_DIV, 32'h0000_0383);
    expect_read(ADDR_TICK_DIV, 32'd899);
    expect_write(ADDR_MIN_K, 32'h0000_0007);
    expect_read(ADDR_MIN_K, 32'd0);
    apb_write(ADDR_ID, 32'h1234_5678, error);
    expect_read(ADDR_ID, ID_VALUE);

    begin
      logic [11:0] unmapped [5] = '{12'h018, 12'h01C, 12'h100, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], value, error);
        if (!error || value !== 32'd0)
          fail($sformatf("read of unmapped %h gave PSLVERR %b and %h", unmapped[i], error, value));
      end
      apb_write(12'h018, 32'hFFFF_FFFF, error);
      if (!error)
        fail("write of unmapped 018 gave no PSLVERR");
    end

    // counters, status and slots in use
    source.send_request(16'hC001, 8'h03, 1, NEVER_DEADLINE);
    source.send_request(16'hC002, 8'h03, 1, NEVER_DEADLINE);
    source.send_request(16'hC003, 8'h03, 1, NEVER_DEADLINE);
    wait_open();
    source.send_cell(16'hC0FF, 0, 0, 2);
    source.send_cell(16'hC0FE, 0, 0);
    source.send_cell(16'hC0FD, 0, 0);
    source.send_cell(16'hC001, 0, 0);
    wait_ingress_idle();
    wait_cycles(20);
    check_counters();
    expect_read(ADDR_STATUS, 32'h0000_0301);

    expect_write(ADDR_STATUS, 32'h0000_0000);
    expect_read(ADDR_STATUS, 32'h0000_0301);
    expect_write(ADDR_STATUS, 32'hFFFF_FFFE);
    expect_read(ADDR_STATUS, 32'h0000_0301);
    expect_write(ADDR_STATUS, 32'h0000_0001);
    model.status_framing = 0;
    expect_read(ADDR_STATUS, 32'h0000_0300);
    expect_read(ADDR_DROP_COUNT, 32'd3);
    expect_write(ADDR_DROP_COUNT, 32'h0000_0000);
    model.drop_count = 0;
    expect_read(ADDR_DROP_COUNT, 32'd0);
    expect_read(ADDR_FRAME_COUNT, 32'd1);
    expect_write(ADDR_FRAME_COUNT, 32'h1234_5678);
    model.frame_count = 0;
    expect_read(ADDR_FRAME_COUNT, 32'd0);

    source.send_cell(16'hC001, 1, 0);
    source.send_cell(16'hC002, 0, 0);
    source.send_cell(16'hC002, 1, 0);
    source.send_cell(16'hC003, 1, 0);
    source.send_cell(16'hC003, 0, 0);
    source.send_cell(16'hC003, 1, 0, 4, 0, 0);
    source.push_beat(source.random_beat(0), source.cell_user(16'hC003, 1, 0), 1, 0);
    wait_all_done(2000);
    expect_read(ADDR_STATUS, 32'h0000_0001);
    finish_run();
  endtask

  // Each reset alone in mid-traffic, both together, all at their minimum
  // lengths, and a transfer on every port in the first cycle after each.
  task automatic test_resets();
    power_up_reset(8, 4);
    apb_checks_on = 1;
    egress_mode = READY_RANDOM;
    egress_percent = 70;
    expect_write(ADDR_TICK_DIV, 32'h77);
    expect_read(ADDR_TICK_DIV, 32'h77);
    for (int s = 0; s < 4; s++)
      source.send_request(16'h9000 + 16'(s), 8'hFF, 2, NEVER_DEADLINE);
    wait_open();
    for (int s = 0; s < 4; s++)
      source.stream_slot(16'h9000 + 16'(s), 2, 8);
    wait_cycles(150);

    // core reset alone at its minimum length; a beat and a request wait for
    // the first cycle their ready rises
    assert_core_reset();
    source.send_cell(16'h9F00, 0, 0);
    source.send_request(16'h9100, 8'h03, 1, NEVER_DEADLINE);
    release_core_reset(8);
    wait_open();
    source.send_cell(16'h9100, 0, 0);
    source.send_cell(16'h9100, 1, 0);
    source.send_request(16'h9101, 8'hFF, 2, NEVER_DEADLINE);
    wait_open();
    source.stream_slot(16'h9101, 2, 8);
    wait_cycles(100);
    expect_read(ADDR_DROP_COUNT, 32'(model.drop_count));
    expect_read(ADDR_FRAME_COUNT, 32'(model.frame_count));

    // longer core reset with an APB read waiting in it
    assert_core_reset();
    fork
      release_core_reset(120);
      begin
        wait_cycles(10);
        expect_read(ADDR_TICK_DIV, 32'd899);
      end
    join
    wait_all_done(3000);
    check_counters();

    // APB reset alone in mid-traffic; the core must lose nothing
    for (int s = 0; s < 3; s++)
      source.send_request(16'h9200 + 16'(s), 8'hFF, 2, NEVER_DEADLINE);
    wait_open();
    for (int s = 0; s < 3; s++)
      source.stream_slot(16'h9200 + 16'(s), 2, 8);
    wait_cycles(60);
    fork
      begin
        logic [31:0] value;
        bit          error;
        bit          aborted;
        apb_access(0, ADDR_ID, '0, value, error, aborted);
      end
      begin
        #25.0;
        apb_reset(4);
        expect_read(ADDR_ID, ID_VALUE);
      end
    join
    apb_reset(40);
    expect_read(ADDR_TICK_DIV, 32'd899);
    wait_all_done(3000);
    check_counters();

    // both resets together at their minimum lengths, in mid-traffic
    source.send_request(16'h9300, 8'hFF, 2, NEVER_DEADLINE);
    wait_open();
    source.stream_slot(16'h9300, 2, 8);
    wait_cycles(40);
    fork
      begin
        assert_core_reset();
        source.send_request(16'h9301, 8'h01, 2, NEVER_DEADLINE);
        release_core_reset(8);
      end
      apb_reset(4);
    join
    expect_read(ADDR_ID, ID_VALUE);
    wait_open();
    source.send_cell(16'h9301, 0, 0);
    source.send_cell(16'h9301, 0, 1);
    finish_part();
  endtask

  // APB reset asserted in each pclk cycle of a write and of a read, with the
  // core streaming meanwhile.
  task automatic test_apb_reset();
    logic [31:0] previous;
    logic [31:0] value;
    bit          error;
    bit          aborted;

    power_up_reset(16, 6);
    apb_checks_on = 1;
    for (int s = 0; s < 3; s++)
      source.send_request(16'hA000 + 16'(s), 8'hFF, 4, NEVER_DEADLINE);
    wait_open();
    for (int s = 0; s < 3; s++)
      source.stream_slot(16'hA000 + 16'(s), 4, 8);

    previous = 32'd899;
    for (int offset = 0; offset < 12; offset++) begin
      fork
        apb_access(1, ADDR_TICK_DIV, 32'h100 + 32'(offset), value, error, aborted);
        begin
          repeat (offset)
            @(posedge pclk);
          #(0.5 + 0.8 * offset);
          presetn = 1'b0;
          repeat (4)
            @(posedge pclk);
          #2.1;
          presetn = 1'b1;
        end
      join
      apb_read(ADDR_TICK_DIV, value, error);
      if (error || (value !== previous && value !== 32'h100 + 32'(offset)))
        fail($sformatf("TICK_DIV reads %h after a reset in cycle %0d of its write (before %h)", value, offset, previous));
      previous = value;

      fork
        apb_access(0, ADDR_ID, '0, value, error, aborted);
        begin
          repeat (offset)
            @(posedge pclk);
          #(9.5 - 0.8 * offset);
          presetn = 1'b0;
          repeat (4)
            @(posedge pclk);
          #2.1;
          presetn = 1'b1;
        end
      join
      if (!aborted && value !== ID_VALUE)
        fail($sformatf("ID read gave %h with a reset in cycle %0d", value, offset));
      expect_read(ADDR_ID, ID_VALUE);
      expect_write(ADDR_TICK_DIV, 32'h300 + 32'(offset));
      expect_read(ADDR_TICK_DIV, 32'h300 + 32'(offset));
      previous = 32'h300 + 32'(offset);
    end
    finish_run();
  endtask

  task automatic test_numbers();
    logic [511:0] first [4];
    power_up_reset(16, 6);
    set_tick_div(15);
    source.send_request(16'hB001, 8'h03, 8, NEVER_DEADLINE);
    source.send_request(16'hB002, 8'hFF, 2, NEVER_DEADLINE);
    source.send_request(16'hB003, 8'h07, 2, 24);
    wait_open();

    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 4; b++) begin
        first[b] = source.numbers_beat('0, 0);
        source.push_beat(first[b], source.cell_user(16'hB001, 0, c), b == 3, 0);
      end
      for (int b = 0; b < 4; b++)
        source.push_beat(source.numbers_beat(first[b], 1), source.cell_user(16'hB001, 1, c), b == 3, 0);
    end
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < 8; p++)
        source.send_cell(16'hB002, p, c, 4, 1);
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < 2; p++)
        source.send_cell(16'hB003, p, c, 4, 3);
    wait_all_done(4000);

    // every normalization count, sticky rounding and rounding carry in every lane
    source.send_request(16'hB004, 8'h0F, 8, NEVER_DEADLINE);
    source.send_request(16'hB005, 8'h0F, 8, NEVER_DEADLINE);
    wait_open();
    source.send_recipe_slot(16'hB004, 0);
    source.send_recipe_slot(16'hB005, 1);
    finish_run();
  endtask

  task automatic wait_complete(inr_slot slot, int limit, string what);
    int waited;
    waited = 0;
    while (!slot.complete && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!slot.complete)
      fail($sformatf("%s did not complete within %0d cycles", what, limit));
  endtask

  // SR-4: a slot of eight cells closes while one-beat cells of one row hold
  // the slice input queue full, so its 32 drain fields arrive one a cycle
  // while every input queue entry is taken, and the drain of its row 0 finds
  // that row's last beats still queued or in flight.
  //   Z  one cell of eight one-beat copies (row 0), closing ahead of X
  //   X  cells 1 to 7 in four beats at full rate, then cell 0 as eight
  //      one-beat copies behind Z's: X completes on the last of them, with
  //      about fifteen beats of rows Z:0 and X:0 queued ahead of it
  //   Y  all eight cells as one-beat copies (56 beats of cells 1 to 7, then
  //      cell 0), which keep the queue full while X drains, and Y completes
  //      last with its own row 0 backed up and nothing behind it
  // Every one-beat cell ends on TLAST before beat 3, a framing error, so all
  // three events carry framing_error and FRAME_COUNT ends at 80. Each of the
  // three row-0 drains waits for that row's last beat, which is followed by
  // an init beat on the same bank (Z, X) or by nothing (Y).
  task automatic test_sr4_drain_backup();
    localparam logic [15:0] TAG_X = 16'hD400;
    localparam logic [15:0] TAG_Y = 16'hD401;
    localparam logic [15:0] TAG_Z = 16'hD402;
    inr_slot slot_x;
    inr_slot slot_y;
    inr_slot slot_z;
    int      full_cycles;

    power_up_reset(16, 6);
    source.send_request(TAG_X, 8'hFF, 8, NEVER_DEADLINE);
    source.send_request(TAG_Y, 8'hFF, 8, NEVER_DEADLINE);
    source.send_request(TAG_Z, 8'hFF, 1, NEVER_DEADLINE);
    wait_open();
    slot_x = newest_slot(TAG_X);
    slot_y = newest_slot(TAG_Y);
    slot_z = newest_slot(TAG_Z);

    for (int c = 1; c < 8; c++)
      for (int p = 0; p < 8; p++)
        source.send_cell(TAG_X, p, c);
    for (int p = 0; p < 8; p++)
      source.send_cell(TAG_Z, p, 0, 1);
    for (int p = 0; p < 8; p++)
      source.send_cell(TAG_X, p, 0, 1);
    for (int c = 1; c < 8; c++)
      for (int p = 0; p < 8; p++)
        source.send_cell(TAG_Y, p, c, 1);
    for (int p = 0; p < 8; p++)
      source.send_cell(TAG_Y, p, 0, 1);

    // X's drain fields leave the controller within a few cycles of its
    // completion at the port; the input queue must be full meanwhile. It
    // takes one beat every four cycles then, so s_axis_tready is 0 in about
    // 36 of the next 48 cycles; at least 30 are required.
    wait_complete(slot_x, 4000, "slot X");
    full_cycles = 0;
    for (int i = 0; i < 48; i++) begin
      @(negedge clk);
      if (s_axis_tready === 1'b0)
        full_cycles++;
    end
    $display("sr4: s_axis_tready was 0 in %0d of the 48 cycles after X completed", full_cycles);
    if (full_cycles < 30)
      fail($sformatf("the input queue was full in only %0d of the 48 cycles after X completed", full_cycles));

    wait_ingress_idle_within(3000, "one-beat cells backing up the input queue");
    wait_all_done(4000);
    foreach (model.slots[i])
      if (!model.slots[i].complete || !model.slots[i].framing)
        fail($sformatf("slot of tag %h was not judged complete with a framing error", model.slots[i].tag));
    for (int c = 0; c < 8; c++)
      if (slot_x.cell_k(c) != 8 || slot_y.cell_k(c) != 8)
        fail($sformatf("cell %0d of X or Y does not have k = 8", c));
    if (slot_z.cell_k(0) != 8)
      fail("Z does not have k = 8");
    if (model.frame_count != 80 || model.drop_count != 0)
      fail($sformatf("the model counts %0d framing errors and %0d drops, expected 80 and 0",
                     model.frame_count, model.drop_count));
    finish_part();
  endtask

  // Slot rules in every slot number: with all sixteen slots in use, each
  // slot number meets
  //   - a one-beat cell followed in the next cycle by its own copy, which is
  //     a duplicate that the contributor bitmap cannot show yet, and then the
  //     other peer's one-beat cell of the same index, which is summed,
  //   - a cell whose index is C or more,
  //   - (where C is 2 or more) peer 0's one-beat cell 1, back to back with
  //     the same cell of the next such slot, all summed,
  // and then, in a second round of sixteen slots, its deadline in the idle
  // gap between beat 0 and beat 1 of a cell: the cell is summed to its end,
  // the slot then closes as timed out with that cell counted, and the next
  // cell, which starts while the slot still waits for the first, is dropped.
  task automatic test_slot_rules();
    int          cells [16];
    inr_slot     probes [16];
    logic [15:0] tag;
    int          bad_cell;

    power_up_reset(16, 6);
    set_tick_div(15);

    for (int s = 0; s < 16; s++) begin
      cells[s] = 1 + s % 7;
      source.send_request(16'hE000 + 16'(s), 8'h03, cells[s], NEVER_DEADLINE);
    end
    wait_open();
    for (int s = 0; s < 16; s++) begin
      tag = 16'hE000 + 16'(s);
      bad_cell = cells[s] + s % (8 - cells[s]);
      source.send_cell(tag, 0, 0, 1, 0, 1, 24);
      source.send_cell(tag, 0, 0, 1);
      source.send_cell(tag, 1, 0, 1);
      source.send_cell(tag, 1, bad_cell);
    end
    for (int s = 0; s < 16; s++)
      if (cells[s] > 1)
        source.send_cell(16'hE000 + 16'(s), 0, 1, 1, 0, 1, s == 1 ? 24 : 0);
    for (int s = 0; s < 16; s++)
      for (int c = 1; c < cells[s]; c++)
        for (int p = (c == 1); p < 2; p++)
          source.send_cell(16'hE000 + 16'(s), p, c);
    wait_all_done(6000);
    foreach (model.slots[i])
      if (!model.slots[i].complete)
        fail($sformatf("slot of tag %h was not judged complete", model.slots[i].tag));
    if (model.drop_count != 32)
      fail($sformatf("the model counts %0d drops, expected 32", model.drop_count));
    check_counters();

    for (int s = 0; s < 16; s++)
      source.send_request(16'hE100 + 16'(s), 8'h03, 1, 24 + 12 * s);
    wait_open();
    for (int s = 0; s < 16; s++)
      probes[s] = newest_slot(16'hE100 + 16'(s));
    for (int s = 0; s < 16; s++) begin
      tag = 16'hE100 + 16'(s);
      wait_until(probes[s].expiry_min() - MARGIN - 8);
      source.push_beat(source.random_beat(0), source.cell_user(tag, 0, 0), 0, 0);
      wait_until(probes[s].expiry_max() + MARGIN + 2);
      for (int b = 1; b < 4; b++)
        source.push_beat(source.random_beat(0), source.cell_user(tag, 0, 0), b == 3, 0);
      source.send_cell(tag, 1, 0);
    end
    wait_all_done(3000);
    for (int s = 0; s < 16; s++)
      if (probes[s].complete || probes[s].cell_k(0) != 1 || probes[s].framing)
        fail($sformatf("deadline probe of tag %h was not judged as timed out with k = 1", probes[s].tag));
    finish_part();
  endtask

  // TICK_DIV with bit 14 set: the prescaler must count past 2^14. The write
  // lands while the prescaler is at most 899 into its reset period, so the
  // first tick after it comes 15,485 to 16,386 cycles after the write.
  // A slot with deadline 1 opened after the write expires at that tick and
  // drains 4C rows of +0.0. Meanwhile a one-peer slot takes its cells with
  // idle gaps before every beat, in which the bench drives random TUSER.
  task automatic test_tick_div_long();
    inr_slot slow;
    longint  write_start;
    longint  write_end;
    longint  drain_start;
    int      waited;

    power_up_reset(16, 6);
    apb_checks_on = 1;
    write_start = cycle;
    expect_write(ADDR_TICK_DIV, 32'h0000_4000);
    write_end = cycle;
    model.tick_period = 16'h4000 + 1;
    expect_read(ADDR_TICK_DIV, 32'h0000_4000);
    wait_cycles(200);
    source.send_request(16'hF001, 8'h03, 2, 1);
    source.send_request(16'hF002, 8'h01, 8, NEVER_DEADLINE);
    wait_open();
    slow = newest_slot(16'hF001);

    for (int c = 0; c < 8; c++)
      for (int b = 0; b < 4; b++)
        source.push_beat(source.random_beat(0), source.cell_user(16'hF002, 0, c), b == 3, 1 + $urandom_range(2, 0));
    wait_ingress_idle();

    waited = 0;
    while (!slow.draining && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    drain_start = cycle;
    $display("tick_div_long: the slot with deadline 1 drained %0d cycles after the TICK_DIV write began", drain_start - write_start);
    if (!slow.draining)
      fail("the slot with deadline 1 did not close within 20000 cycles with TICK_DIV = 0x4000");
    else if (drain_start < write_start + 15485 || drain_start > write_end + 16386 + 200)
      fail($sformatf("the slot with deadline 1 drained %0d cycles after the TICK_DIV write, expected 15485 to about 16600",
                     drain_start - write_start));
    wait_all_done(2000);
    if (slow.complete)
      fail("the slot with deadline 1 was not judged as timed out");
    finish_part();
  endtask

  // ODD GAPS

  // Four slots of eight peers and eight cells take whole cells of peers 0 to
  // 6 from an idle input, each peer's cells together and slot after slot, so
  // a row recurs 32 beats after its previous beat and no slot closes. The
  // stream may begin with a short cell or a dropped cell, and a bubble of
  // one cycle may go before one beat, counted from the first beat at the
  // port. An odd gap costs the slices one issue cycle, which the input
  // queue's spare entries hide, so the port must take the stream in exactly
  // one cycle per beat and bubble. Peer 7 then closes the slots.
  task automatic peer_stream(logic [15:0] base, string name, int bubble_before, int first_length = 4,
                             int dropped_length = 0);
    int     index;
    int     length;
    int     bubbles;
    int     waited;
    longint refused;
    longint span;

    for (int s = 0; s < 4; s++)
      source.send_request(base + 16'(s), 8'hFF, 8, 60000);
    wait_open();

    index = 0;
    bubbles = 0;
    for (int b = 0; b < dropped_length; b++) begin
      source.push_beat(source.random_beat(0), source.cell_user(base + 16'h00F0, 0, 0), b == dropped_length - 1, 0);
      index++;
    end
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 7; p++)
        for (int c = 0; c < 8; c++) begin
          length = (s == 0 && p == 0 && c == 0) ? first_length : 4;
          for (int b = 0; b < length; b++) begin
            source.push_beat(source.random_beat(0), source.cell_user(base + 16'(s), p, c), b == length - 1,
                             index == bubble_before);
            if (index == bubble_before)
              bubbles++;
            index++;
          end
        end

    measure_start();
    refused = 0;
    waited = 0;
    while ((source.beats.size() > 0 || s_axis_tvalid) && waited < 5000) begin
      @(negedge clk);
      waited++;
      if (s_axis_tvalid && s_axis_tready !== 1'b1)
        refused++;
    end
    if (source.beats.size() > 0 || s_axis_tvalid)
      fail($sformatf("ingress stalled: %s", name));
    measure_on = 0;
    span = measure_last - measure_first + 1;
    $display("%s: %0d beats and %0d bubbles in %0d cycles, s_axis_tready low in %0d", name, measure_beats, bubbles,
             span, refused);
    $display("FIGURE %s_cycles %0d", name, span);
    if (span != measure_beats + bubbles)
      fail($sformatf("%s took %0d beats and %0d bubbles in %0d cycles, expected %0d", name, measure_beats, bubbles,
                     span, measure_beats + bubbles));

    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 8; c++)
        source.send_cell(base + 16'(s), 7, c);
    finish_part();
  endtask

  // A bubble inside the first cell, at a later cell's beat 1 and between
  // cells, and none.
  task automatic test_odd_gap();
    int bubbles [6] = '{1, 2, 3, 5, 9, 200};

    power_up_reset(16, 6);
    peer_stream(16'h1400, "odd_gap_none", -1);
    foreach (bubbles[i])
      peer_stream(16'h1410 + 16'(16 * i), $sformatf("odd_gap_beat_%0d", bubbles[i]), bubbles[i]);
    finish_part();
  endtask

  // A three-beat cell ahead of whole cells, and a dropped one-beat or
  // four-beat cell followed by one beat and a bubble.
  task automatic test_short_cell_start();
    power_up_reset(16, 6);
    peer_stream(16'h1500, "three_beat_start", -1, 3);
    peer_stream(16'h1510, "dropped_beat_start", 2, 4, 1);
    peer_stream(16'h1520, "dropped_cell_start", 5, 4, 4);
    finish_part();
  endtask

  // EIGHT-PEER ORDERS

  // Slots of eight peers and eight cells, each slot's cells in cell-major or
  // peer-major order and one slot after another. Every slot is requested as
  // soon as req_ready allows. Its cells are queued once the model is sure
  // that the slot is open, which is OPEN_LATENCY + MARGIN cycles after the
  // request, so the source pauses only while it waits for a slot. The rate
  // is read from the first beat of slot 28 to the first beat of slot 36,
  // which charges every slot with the wait behind it. Closed slots that wait
  // to drain can take until about slot 26 to fill all sixteen, and the
  // stream can then repeat every two slots, so the window starts at slot 28
  // and spans four such periods.
  task automatic eight_peer_stream(logic [15:0] base, bit peer_major, output real rate);
    localparam int SLOTS = 37;
    localparam int FIRST = 28;
    localparam int LAST = 35;
    longint  start_beats;
    longint  taken;
    int      next;
    int      waited;
    bit      started;
    inr_slot slot;

    for (int s = 0; s < SLOTS; s++)
      source.send_request(base + 16'(s), 8'hFF, 8, 2000);
    start_beats = ingress_beats;
    measure_on = 0;
    started = 0;
    next = 0;
    waited = 0;
    while ((next < SLOTS || source.beats.size() > 0 || s_axis_tvalid) && waited < 100000) begin
      @(negedge clk);
      waited++;

      // window, closed by the first beat of the slot after it
      taken = ingress_beats - start_beats;
      if (!started && taken == 256 * FIRST) begin
        measure_start();
        started = 1;
      end
      if (measure_on && taken == 256 * (LAST + 1) + 1)
        measure_on = 0;

      // A beat queued now crosses the port two edges later at the earliest.
      if (next < SLOTS) begin
        slot = newest_slot(base + 16'(next));
        if (slot != null && cycle + 2 >= slot.open_max() + MARGIN) begin
          for (int outer = 0; outer < 8; outer++)
            for (int inner = 0; inner < 8; inner++)
              source.send_cell(base + 16'(next), peer_major ? outer : inner, peer_major ? inner : outer);
          next++;
        end
      end
    end
    if (next < SLOTS || source.beats.size() > 0 || s_axis_tvalid)
      fail($sformatf("%s stream stalled with %0d of %0d slots queued", peer_major ? "peer-major" : "cell-major", next,
                     SLOTS));
    measure_on = 0;
    rate = measure_beats < 2 ? 0.0 : real'(measure_beats - 1) / real'(measure_last - measure_first);
  endtask

  // Each peer sends its cells of a slot together, slot after slot.
  task automatic test_peer_major();
    real rate;

    power_up_reset(16, 6);
    eight_peer_stream(16'h1200, 1, rate);
    $display("FIGURE peer_major_beats_per_cycle %0.4f", rate);
    if (rate < 0.85)
      fail($sformatf("peer-major eight-peer throughput %0.4f is below 0.85", rate));
    finish_part();
  endtask

  // KEEP-UP

  // Slots of eight peers and C cells with four in flight, every slot
  // requested as soon as req_ready allows. In every cycle in which the
  // source holds fewer than eight beats, one cell may be queued from the
  // four oldest slots that still have cells to send. In turn, a pointer into
  // that list moves on by one every such cycle, and at random one of the
  // list is drawn. A slot that the model cannot yet be sure is open gets
  // nothing that cycle. Peer order is fixed per slot (shuffled once at
  // random), and cells go out cell-major unless peer_major is set. Lockstep
  // order is the older rule: the source is filled up in the same cycle, the
  // pointer waits at a slot that is not open yet, and a finished slot hands
  // its place in the turn to the next one, so slots keep step. The window
  // runs from the first beat after the given first number of slots' worth of
  // beats to the first beat after the last number's worth, and every cycle
  // in it is a beat, a refused beat or a source pause.
  task automatic keepup_stream(logic [15:0] base, int slots, int cells, int first, int last, keepup_order_t order,
                               bit peer_major, string name, output longint beats, output longint cycles,
                               output longint refused, output longint paused);
    int      sent [];
    int      peers [][8];
    int      list [4];
    int      size;
    int      oldest;
    int      pick;
    int      turn;
    int      index;
    int      peer;
    int      cell_index;
    int      waited;
    int      limit;
    bit      started;
    longint  start_beats;
    longint  taken;
    longint  first_refusal;
    inr_slot slot;

    sent = new[slots];
    peers = new[slots];
    // The shuffle works on a fixed array, since a reference into a dynamic
    // array's element stops the sign-off simulator's C++ build.
    for (int s = 0; s < slots; s++) begin
      int peer_order [8];
      sent[s] = 0;
      for (int p = 0; p < 8; p++)
        peer_order[p] = p;
      if (order == KEEPUP_RANDOM)
        shuffle_first(peer_order, 8);
      peers[s] = peer_order;
    end

    for (int s = 0; s < slots; s++)
      source.send_request(base + 16'(s), 8'hFF, cells, 2000);
    start_beats = ingress_beats;
    oldest = 0;
    pick = -1;
    turn = 0;
    refused = 0;
    paused = 0;
    first_refusal = -1;
    started = 0;
    measure_on = 0;
    limit = 64 * cells * slots + 20000;
    waited = 0;
    while ((oldest < slots || source.beats.size() > 0 || s_axis_tvalid) && waited < limit) begin
      @(negedge clk);
      waited++;

      // window, closed by the first beat after it
      taken = ingress_beats - start_beats;
      if (!started && taken == 32 * cells * first) begin
        measure_start();
        started = 1;
      end
      if (measure_on && taken == 32 * cells * last + 1)
        measure_on = 0;
      if (s_axis_tvalid && s_axis_tready !== 1'b1 && first_refusal < 0)
        first_refusal = taken;
      if (measure_on && measure_beats > 0) begin
        if (!s_axis_tvalid)
          paused++;
        else if (s_axis_tready !== 1'b1)
          refused++;
      end

      // A beat queued now crosses the port two edges later at the earliest.
      while (source.beats.size() < 8) begin

        // four oldest slots with cells left
        while (oldest < slots && sent[oldest] == 8 * cells)
          oldest++;
        size = 0;
        for (int s = oldest; s < slots && size < 4; s++)
          if (sent[s] < 8 * cells) begin
            list[size] = s;
            size++;
          end
        if (size == 0)
          break;

        case (order)
          KEEPUP_IN_TURN: pick = (pick + 1) % size;
          KEEPUP_RANDOM:  pick = $urandom_range(size - 1, 0);
          default:        pick = turn < size ? turn : 0;
        endcase
        index = list[pick];
        if (sent[index] == 0) begin
          slot = newest_slot(base + 16'(index));
          if (slot == null || cycle + 2 < slot.open_max() + MARGIN)
            break;
        end

        if (peer_major) begin
          peer = peers[index][sent[index] / cells];
          cell_index = sent[index] % cells;
        end
        else begin
          peer = peers[index][sent[index] % 8];
          cell_index = sent[index] / 8;
        end
        source.send_cell(base + 16'(index), peer, cell_index);
        sent[index]++;

        // one cell a cycle, but lockstep fills the source
        if (order != KEEPUP_LOCKSTEP)
          break;

        // A finished slot leaves its place, and the next slot joins at the end of the turn.
        turn = sent[index] == 8 * cells ? (pick < size - 1 ? pick : 0) : (pick + 1 < size ? pick + 1 : 0);
      end
    end
    if (oldest < slots || source.beats.size() > 0 || s_axis_tvalid)
      fail($sformatf("%s stream stalled at slot %0d of %0d", name, oldest, slots));
    measure_on = 0;
    beats = measure_beats - 1;
    cycles = measure_last - measure_first;
    if (first_refusal >= 0)
      $display("%s: first refused beat is beat %0d of %0d", name, first_refusal, 32 * cells * slots);
    else
      $display("%s: no beat refused in %0d beats", name, 32 * cells * slots);
    if (measure_beats < 2)
      fail($sformatf("%s stream has no measured window", name));
    else if (cycles != beats + refused + paused)
      fail($sformatf("%s window of %0d cycles holds %0d beats, %0d refused and %0d paused cycles", name, cycles, beats,
                     refused, paused));
  endtask

  function automatic real keepup_figures(string name, longint beats, longint cycles, longint refused, longint paused);
    real rate;
    rate = cycles == 0 ? 0.0 : real'(beats) / real'(cycles);
    $display("%s: %0d beats in %0d cycles, %0d refused and %0d paused", name, beats, cycles, refused, paused);
    $display("FIGURE %s_refused_cycles %0d", name, refused);
    $display("FIGURE %s_paused_cycles %0d", name, paused);
    $display("FIGURE %s_beats_per_cycle %0.4f", name, rate);
    return rate;
  endfunction

  // The port takes every beat of the window in its own cycle.
  function automatic void keepup_judge(string name, longint beats, longint cycles, longint refused, longint paused);
    real rate;
    rate = keepup_figures(name, beats, cycles, refused, paused);
    if (paused != 0)
      fail($sformatf("%s: the source paused in %0d cycles of the window", name, paused));
    if (refused != 0 || cycles != beats)
      fail($sformatf("%s: s_axis_tready refused beats in %0d cycles, %0d beats took %0d cycles", name, refused, beats,
                     cycles));
  endfunction

  // Lockstep slots close together, so their drains cannot all ride on init
  // beats and only the eight-peer floor applies.
  function automatic void keepup_floor(string name, longint beats, longint cycles, longint refused, longint paused);
    real rate;
    rate = keepup_figures(name, beats, cycles, refused, paused);
    if (rate < 0.85)
      fail($sformatf("%s: eight-peer throughput %0.4f is below 0.85", name, rate));
  endfunction

  function automatic int keepup_plusarg(string format, int fallback);
    int value;
    if (!$value$plusargs(format, value))
      value = fallback;
    return value;
  endfunction

  // The three streams take about 1.0 us a slot together at 0.85 beats per
  // cycle, and the sweep about 300 us at full rate.
  function automatic int keepup_limit_us();
    int slots;
    slots = keepup_plusarg("keepup_slots=%d", 60);
    return 20 + slots + (slots + 1) / 2 + ($test$plusargs("keepup_sweep") ? 500 : 0);
  endfunction

  // The three orders at C = 8, then, with +keepup_sweep, cell-major and
  // peer-major order in turn at C = 1 to 8 for figures. Each sweep stream
  // has 48 slots' worth of C = 8 beats in its window.
  task automatic test_keepup();
    int     slots;
    int     first;
    int     sweep_slots;
    real    rate;
    string  name;
    longint beats;
    longint cycles;
    longint refused;
    longint paused;

    slots = keepup_plusarg("keepup_slots=%d", 60);
    first = keepup_plusarg("keepup_first=%d", 8);
    if (first < 4 || slots < first + 12) begin
      fail($sformatf("+keepup_slots=%0d and +keepup_first=%0d leave no window of at least 8 slots", slots, first));
      finish_run();
    end

    power_up_reset(16, 6);
    keepup_stream(16'hE000, slots, 8, first, slots - 4, KEEPUP_IN_TURN, 0, "keepup_in_turn", beats, cycles, refused,
                  paused);
    keepup_judge("keepup_in_turn", beats, cycles, refused, paused);
    finish_part();

    power_up_reset(16, 6);
    keepup_stream(16'h4000, slots, 8, first, slots - 4, KEEPUP_RANDOM, 0, "keepup_random", beats, cycles, refused,
                  paused);
    keepup_judge("keepup_random", beats, cycles, refused, paused);
    finish_part();

    power_up_reset(16, 6);
    keepup_stream(16'hC000, slots, 8, first, slots - 4, KEEPUP_LOCKSTEP, 0, "keepup_lockstep", beats, cycles, refused,
                  paused);
    keepup_floor("keepup_lockstep", beats, cycles, refused, paused);
    finish_part();

    if ($test$plusargs("keepup_sweep"))
      for (int major = 0; major < 2; major++)
        for (int cells = 1; cells <= 8; cells++) begin
          name = $sformatf("keepup_sweep_%s_c%0d", major ? "peer_major" : "cell_major", cells);
          sweep_slots = 12 + (48 * 8 + cells - 1) / cells;
          power_up_reset(16, 6);
          keepup_stream(16'h6000 + 16'(1024 * (8 * major + cells - 1)), sweep_slots, cells, 8, sweep_slots - 4,
                        KEEPUP_IN_TURN, major, name, beats, cycles, refused, paused);
          rate = keepup_figures(name, beats, cycles, refused, paused);
          if (rate < 0.85)
            fail($sformatf("%s: eight-peer throughput %0.4f is below 0.85", name, rate));
          finish_part();
        end
    finish_run();
  endtask

  // MAIN

  initial begin
    int limit_us;

    // bench state before time advances
    model = new();
    source = new();
    rst_n = 1'b1;
    presetn = 1'b1;
    cycle = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    m_axis_tready = 1'b0;
    evt_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    stimulus_reported = 0;
    ingress_wait = 0;
    request_wait = 0;
    egress_mode = READY_ALWAYS;
    egress_percent = 100;
    egress_pulse_gap = 0;
    egress_pulse_count = 0;
    event_mode = READY_ALWAYS;
    event_percent = 100;
    core_in_reset = 0;
    reset_edges = 0;
    apb_reset_edges = 0;
    checks_on = 0;
    apb_checks_on = 0;
    drain_slot = null;
    drain_beat = 0;
    drained_queue.delete();
    accepted_requests = 0;
    events_seen = 0;
    egress_beats = 0;
    total_requests = 0;
    total_events = 0;
    ingress_beats = 0;
    measure_on = 0;
    source_starved = 0;
    measure_beats = 0;
    measure_first = 0;
    measure_last = 0;
    last_m_valid = 1'b0;
    last_m_ready = 1'b0;
    last_m_data = '0;
    last_m_user = '0;
    last_m_last = 1'b0;
    last_evt_valid = 1'b0;
    last_evt_ready = 1'b0;
    last_evt_data = '0;
    tag_fill_counter = 16'h0;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    check_model();

    // watchdog
    limit_us = test_name == "workload" ? 100 : test_name == "fullrate_dr1" ? 80 + keepup_limit_us() :
               test_name inside {"apb", "slots_dr7_dr11"} ? 80 : 40;
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog: %s still running after %0d us", test_name, limit_us);
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "fullrate_dr1": begin
        test_pacing_one_row();
        test_odd_gap();
        test_short_cell_start();
        test_fullrate();
        test_keepup();
      end
      "partial": test_partial();
      "drops_framing": test_drops();
      "recurrence_dr3_sr4": begin
        test_sr4_drain_backup();
        test_recurrence();
      end
      "backpressure_dr4_dr5": test_backpressure();
      "slots_dr7_dr11": begin
        test_peer_major();
        test_slot_rules();
        test_slots();
      end
      "apb": begin
        test_tick_div_long();
        test_apb();
      end
      "resets_dr6": begin
        test_resets();
        test_apb_reset();
      end
      "numbers": test_numbers();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
