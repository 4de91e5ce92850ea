`timescale 1ns/1ps

module drain_scaler_tb;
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
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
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
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h000),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (40'h0),
    .scan_out      (scan_out)
  );

  localparam int     NEVER_DEADLINE = 16'hFFFF;
  localparam int     POP_PERIOD = 4;           // cycles per row at the top's pop rate
  localparam int     FILL_WAIT = 128;
  localparam longint OPEN_WAIT = OPEN_LATENCY + MARGIN + 8;

  // BENCH STATE

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_SWEEP,
    READY_RANDOM
  } ready_mode_t;

  string        test_name;
  inr_model     model;
  inr_stimulus  source;
  int           errors;
  int           stimulus_reported;
  bit           checks_on;

  beat_t        ingress_offer;
  int           ingress_wait;
  request_t     request_offer;
  int           request_wait;

  ready_mode_t  egress_mode;
  int           ready_percent;
  int           sweep_high;
  int           sweep_low;
  int           sweep_count;
  bit           sweep_in_low;

  inr_slot      drain_slot;
  int           drain_beat;
  inr_slot      drained_queue[$];
  longint       request_times[$];
  longint       slot_first_beat[int];  // by request index
  longint       events_seen;

  // egress history, one entry per transfer, and m_axis_tready at every edge
  longint       beat_cycle[$];
  bit           ready_at[$];
  longint       ingress_beats;
  longint       egress_beats;

  logic [255:0] last_m_data;
  logic [31:0]  last_m_user;
  logic         last_m_last;
  logic         last_m_valid;
  logic         last_m_ready;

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
    ready_at.push_back(m_axis_tready);

    // known outputs
    if (checks_on) begin
      if ($isunknown({s_axis_tready, req_ready, m_axis_tvalid, evt_valid}))
        fail("a handshake output is unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
        fail("egress payload is unknown while valid");
      if (evt_valid === 1'b1 && $isunknown(evt_data))
        fail("event payload is unknown while valid");
    end

    // ingress and requests
    if (ingress_done) begin
      bit summed;
      ingress_beats++;
      summed = !model.trailing;
      model.beat(cycle, s_axis_tdata, s_axis_tuser, s_axis_tlast);
      note_stimulus();
      if (summed && model.cell_accepted && model.cell_slot != null && model.cell_slot.draining)
        fail($sformatf("a beat of tag %h is summed after its slot began to drain", model.cell_slot.tag));
      if (model.cell_accepted && model.cell_start == cycle && !slot_first_beat.exists(model.cell_slot.index))
        slot_first_beat[model.cell_slot.index] = cycle;
    end
    if (request_done) begin
      void'(model.request(cycle, req_data));
      request_times.push_back(cycle);
    end

    // egress and events
    if (checks_on && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beat_cycle.push_back(cycle);
      check_egress();
    end
    if (checks_on && evt_valid === 1'b1 && evt_ready)
      check_event();

    // egress handshake
    if (checks_on && last_m_valid === 1'b1 && !last_m_ready) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid withdrawn before its transfer");
      else if (m_axis_tdata !== last_m_data || m_axis_tuser !== last_m_user || m_axis_tlast !== last_m_last)
        fail("egress payload changed before its transfer");
    end
    last_m_valid = m_axis_tvalid;
    last_m_ready = m_axis_tready;
    last_m_data = m_axis_tdata;
    last_m_user = m_axis_tuser;
    last_m_last = m_axis_tlast;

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

    // egress sink
    case (egress_mode)
      READY_LOW: m_axis_tready <= 1'b0;
      READY_SWEEP: begin
        // Low runs of 1 to 9 cycles between high runs of 1 to 5, so that
        // pops land at every phase of the drain path.
        sweep_count++;
        if (sweep_in_low && sweep_count >= sweep_low) begin
          sweep_in_low = 0;
          sweep_count = 0;
          sweep_low = sweep_low % 9 + 1;
        end
        else if (!sweep_in_low && sweep_count >= sweep_high) begin
          sweep_in_low = 1;
          sweep_count = 0;
          sweep_high = sweep_high % 5 + 1;
        end
        m_axis_tready <= !sweep_in_low;
      end
      READY_RANDOM: m_axis_tready <= $urandom_range(99, 0) < ready_percent;
      default: m_axis_tready <= 1'b1;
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
      drain_slot.draining = 1;
      drain_slot.slot_number = int'(m_axis_tuser[25:22]);
      if (!drain_slot.complete && cycle <= drain_slot.expiry_min())
        fail($sformatf("slot of tag %h drains before it could close", drain_slot.tag));
      foreach (model.slots[i])
        if (model.slots[i] != drain_slot && model.slots[i].draining && !model.slots[i].evented &&
            model.slots[i].slot_number == drain_slot.slot_number)
          fail($sformatf("slot number %0d given to tags %h and %h at once", drain_slot.slot_number,
                         model.slots[i].tag, drain_slot.tag));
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
    if (m_axis_tdata !== data)
      for (int lane = 0; lane < 16; lane++)
        if (m_axis_tdata[16*lane +: 16] !== data[16*lane +: 16]) begin
          fail($sformatf("egress lane %0d of tag %h row %0d is %h, expected %h (sum %h, n %0d, k %0d)",
                         16 * half + lane, drain_slot.tag, row, m_axis_tdata[16*lane +: 16], data[16*lane +: 16],
                         drain_slot.sums[row][16*half + lane], drain_slot.n(),
                         drain_slot.written[row] ? drain_slot.cell_k(row / 4) : 0));
          break;
        end

    drain_beat++;
    if (last) begin
      drained_queue.push_back(drain_slot);
      drain_slot = null;
      drain_beat = 0;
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
  endfunction

  // ROW PACING
  // Row r is judged against row r - 1 when m_axis_tready was high at every
  // edge from the first beat of row r - 1 to the second beat of row r: its
  // beats must then be back to back, and its first beat at most POP_PERIOD
  // cycles behind the previous row's. Rows from first_row up to last_row.
  function automatic void check_pacing(int first_row, int last_row, string what, output int judged, output int longest);
    longint first_beat;
    longint second_beat;
    longint previous;
    bit     ready_throughout;

    judged = 0;
    longest = 0;
    if (2 * last_row + 1 >= beat_cycle.size()) begin
      fail($sformatf("%s: only %0d egress beats, expected rows up to %0d", what, beat_cycle.size(), last_row));
      return;
    end
    for (int row = (first_row > 0 ? first_row : 1); row <= last_row; row++) begin
      previous = beat_cycle[2 * row - 2];
      first_beat = beat_cycle[2 * row];
      second_beat = beat_cycle[2 * row + 1];
      ready_throughout = 1;
      for (longint edge_cycle = previous; edge_cycle <= second_beat; edge_cycle++)
        if (!ready_at[edge_cycle - 1])
          ready_throughout = 0;
      if (!ready_throughout)
        continue;
      judged++;
      if (first_beat - previous > longest)
        longest = int'(first_beat - previous);
      if (second_beat != first_beat + 1)
        fail($sformatf("%s: egress row %0d has its beats %0d cycles apart with m_axis_tready high", what, row,
                       second_beat - first_beat));
      if (first_beat - previous > POP_PERIOD)
        fail($sformatf("%s: egress row %0d starts %0d cycles after row %0d with m_axis_tready high", what, row,
                       first_beat - previous, row - 1));
    end
  endfunction

  // WAITS

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_requests(int count);
    int waited;
    waited = 0;
    while (request_times.size() < count && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (request_times.size() < count)
      fail($sformatf("%0d requests transferred after 20000 cycles, expected %0d", request_times.size(), count));
  endtask

  // Cells of a slot go out only once its opening is certain.
  task automatic wait_open(int count);
    wait_requests(count);
    while (cycle < request_times[count - 1] + OPEN_WAIT)
      @(negedge clk);
  endtask

  task automatic wait_ingress_idle(int limit);
    int waited;
    waited = 0;
    while ((source.beats.size() > 0 || s_axis_tvalid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (source.beats.size() > 0 || s_axis_tvalid)
      fail($sformatf("ingress beats still waiting after %0d cycles", limit));
  endtask

  task automatic wait_egress_valid(int limit);
    int waited;
    waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (m_axis_tvalid !== 1'b1)
      fail($sformatf("no egress beat offered within %0d cycles", limit));
  endtask

  task automatic wait_all_done(int limit);
    int waited;
    wait_ingress_idle(limit);
    waited = 0;
    while ((!model.all_done() || source.requests.size() > 0 || req_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    foreach (model.slots[i])
      if (!model.slots[i].evented)
        fail($sformatf("slot of tag %h produced no event", model.slots[i].tag));
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (48)
      @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(100);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready did not rise after reset");
    checks_on = 1;
  endtask

  task automatic finish_run();
    egress_mode = READY_HIGH;
    wait_all_done(20000);
    wait_cycles(20);
    if (drain_slot != null)
      fail($sformatf("slot of tag %h left its drain unfinished", drain_slot.tag));
    if (drained_queue.size() != 0)
      fail("a drained slot has no event");
    note_stimulus();
    $display("ingress beats %0d, egress beats %0d, requests %0d, events %0d, cycles %0d", ingress_beats, egress_beats,
             request_times.size(), events_seen, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // NEAR-TIE SUMS

  // The product rounded to FP32 first and then to BF16, which the
  // specification rules out; a lane where this differs from the model tells
  // one rounding from two.
  function automatic logic [15:0] two_step_lane(logic [31:0] sum, int n, int k);
    logic [31:0] scale;
    logic [63:0] product;
    rounded_t    wide;
    rounded_t    narrow;
    scale = inr_number::fp32_ratio(n, k);
    product = 64'({1'b1, sum[22:0]}) * 64'({1'b1, scale[22:0]});
    wide = inr_number::round_magnitude(product, int'(sum[30:23]) - 150 + int'(scale[30:23]) - 150, 24);
    narrow = inr_number::round_magnitude(64'(wide.mant), wide.exp, 8);
    return inr_number::pack_bf16(sum[31], narrow);
  endfunction

  // An FP32 sum whose product with n/k lies just below or just above a BF16
  // rounding tie. The factors other than powers of two have odd significands,
  // so no 24-bit sum meets a tie exactly. Candidates where the two-step
  // rounding would differ are preferred.
  function automatic logic [31:0] near_tie_sum(int n, int k, int exponent, bit sign);
    logic [31:0] scale;
    logic [63:0] factor;
    logic [63:0] mantissa;
    logic [63:0] product;
    logic [63:0] tie;
    logic [31:0] sum;
    int          dropped;

    scale = inr_number::fp32_ratio(n, k);
    factor = 64'({1'b1, scale[22:0]});
    sum = {sign, 8'(exponent + 127), 23'($urandom)};
    for (int attempt = 0; attempt < 64; attempt++) begin
      mantissa = 64'({1'b1, 23'($urandom)});
      product = mantissa * factor;
      dropped = product[47] ? 40 : 39;
      tie = (((product >> dropped) << 1) | 64'd1) << (dropped - 1);
      mantissa = tie / factor + 64'($urandom_range(1, 0));
      product = mantissa * factor;
      if (mantissa[63:24] != 0 || !mantissa[23] || product[47] != (dropped == 40))
        continue;
      sum = {sign, 8'(exponent + 127), mantissa[22:0]};
      if (two_step_lane(sum, n, k) !== inr_number::drain_lane(sum, n, k))
        break;
    end
    return sum;
  endfunction

  // Eight significand bits of a sum as one BF16 contribution, bits msb to
  // msb - 7 of the 24, where bit 23 weighs 2^exponent.
  function automatic logic [15:0] sum_part(logic [31:0] sum, int msb);
    logic [23:0] mantissa;
    logic [7:0]  bits;
    int          top;
    mantissa = {1'b1, sum[22:0]};
    bits = mantissa[msb -: 8];
    if (bits == 8'd0)
      return 16'h0000;
    top = 7;
    while (!bits[top])
      top--;
    bits = bits << (7 - top);
    return {sum[31], 8'(int'(sum[30:23]) - (23 - msb) - (7 - top)), bits[6:0]};
  endfunction

  // TESTS

  // Slots close with egress held; m_axis_tready stays low until each slice's
  // result FIFO holds eight rows, then rises for good. One more stall in the
  // middle of the stream refills the FIFOs from a running drain.
  task automatic test_stall_release();
    localparam int SLOTS = 3;
    logic [7:0] masks [SLOTS] = '{8'h07, 8'h81, 8'h10};
    int         total_rows;
    int         judged;
    int         longest;
    longint     release_beats;
    int         peer;

    power_up();
    egress_mode = READY_LOW;
    for (int s = 0; s < SLOTS; s++)
      source.send_request(16'h5100 + 16'(s), masks[s], 8, NEVER_DEADLINE);
    wait_open(SLOTS);
    for (int s = 0; s < SLOTS; s++)
      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 8; p++)
          if (masks[s][p])
            source.send_cell(16'h5100 + 16'(s), p, c, 4, s == 1 ? 1 : 0);
    wait_ingress_idle(4000);

    // The first row waits at the port. The drains behind it issue one a
    // cycle with no beats in the slices, so the FIFOs are full long before
    // FILL_WAIT cycles have passed.
    wait_egress_valid(2000);
    wait_cycles(FILL_WAIT);
    if (egress_beats != 0 || evt_valid === 1'b1)
      fail("egress or an event moved while m_axis_tready was 0");

    egress_mode = READY_HIGH;
    wait_cycles(120);
    release_beats = egress_beats;
    egress_mode = READY_LOW;
    wait_cycles(FILL_WAIT);
    egress_mode = READY_HIGH;
    wait_all_done(4000);

    total_rows = 0;
    for (int s = 0; s < SLOTS; s++)
      total_rows += 32;
    check_pacing(1, total_rows - 1, "stall and release", judged, longest);
    $display("FIGURE stall_release_rows_paced %0d", judged);
    $display("FIGURE stall_release_longest_row_gap %0d", longest);
    if (judged < total_rows - 3)
      fail($sformatf("only %0d of %0d rows were judged for pacing", judged, total_rows - 1));
    if (release_beats < 2 * 9)
      fail($sformatf("only %0d egress beats in the 120 cycles after the first release", release_beats));
    finish_run();
  endtask

  // One peer per slot, so each row has one beat and one drain and egress
  // sets the rate. A slot's cells are queued as soon as its opening is
  // certain. The first sixteen slots find free slots and go in at full
  // rate, and the next few still queue behind them in the source. From about
  // slot 20 on each slot waits for the free of the slot sixteen ahead, so the
  // window from the first beat of slot 24 to the first beat of slot 56 holds
  // 32 whole slots of the steady part.
  task automatic test_one_peer_stream();
    localparam int SLOTS = 60;
    localparam int WINDOW_FIRST = 24;
    localparam int WINDOW_LAST = 56;
    longint first_beat [SLOTS];
    real    rate;
    real    rounded;

    power_up();
    for (int s = 0; s < SLOTS; s++)
      source.send_request(16'h5200 + 16'(s), 8'h01 << (s % 8), 8, NEVER_DEADLINE);

    for (int s = 0; s < SLOTS; s++) begin
      wait_open(s + 1);
      for (int c = 0; c < 8; c++)
        source.send_cell(16'h5200 + 16'(s), s % 8, c, 4, c == 7 ? 1 : 0);
    end
    wait_ingress_idle(4000);
    for (int s = 0; s < SLOTS; s++)
      first_beat[s] = slot_first_beat.exists(s) ? slot_first_beat[s] : 0;

    if ($test$plusargs("trace"))
      for (int s = 0; s < SLOTS; s++)
        $display("slot %0d first beat %0d request %0d event %0d", s, first_beat[s], request_times[s], model.slots[s].event_time);
    rate = real'(32 * (WINDOW_LAST - WINDOW_FIRST)) / real'(first_beat[WINDOW_LAST] - first_beat[WINDOW_FIRST]);
    rounded = real'($rtoi(rate * 10000.0 + 0.5)) / 10000.0;
    $display("one peer: slots %0d to %0d start at cycles %0d and %0d", WINDOW_FIRST, WINDOW_LAST,
             first_beat[WINDOW_FIRST], first_beat[WINDOW_LAST]);
    $display("FIGURE one_peer_beats_per_cycle %0.4f", rate);
    if (rounded < 0.25)
      fail($sformatf("one-peer stream takes %0.4f beats per cycle, below 0.25", rate));
    finish_run();
  endtask

  // The scaler's own cases: rows that meet an empty FIFO one slot at a time
  // with short stalls, then a slot whose cells scale by 8/3, 8/7, 4 and 1
  // near or on BF16 ties, with k = 0 cells and unwritten rows between the
  // scaled ones, drained from full FIFOs under a sweep of egress stalls, and
  // last rows that trickle in between ingress beats.
  task automatic test_scaler_cases();
    localparam logic [15:0] TAG_TIES = 16'h5310;
    int           cell_k [8] = '{3, 0, 7, 3, 7, 0, 2, 8};
    int           cell_beats [8] = '{4, 4, 4, 2, 4, 4, 4, 4};
    logic [31:0]  sums [8][4][32];
    logic [511:0] data;
    int           telling;
    int           peers [8];
    int           pick;
    int           held;

    power_up();

    // lone slots, FIFO empty before each
    for (int s = 0; s < 6; s++) begin
      source.send_request(16'h5300 + 16'(s), 8'h01 << s, 1, NEVER_DEADLINE);
      wait_open(s + 1);
      egress_mode = READY_LOW;
      source.send_cell(16'h5300 + 16'(s), s, 0, s % 2 == 0 ? 4 : 1 + s / 2, s % 3);
      wait_egress_valid(500);
      wait_cycles(3 * s);
      egress_mode = READY_HIGH;
      wait_all_done(1000);
    end

    // the tie slot, then an empty-mask slot and a plain one behind it
    source.send_request(TAG_TIES, 8'hFF, 8, 3);
    wait_open(7);
    egress_mode = READY_LOW;
    telling = 0;
    for (int c = 0; c < 8; c++)
      for (int b = 0; b < 4; b++)
        for (int lane = 0; lane < 32; lane++) begin
          int exponent;
          bit sign;
          exponent = $urandom_range(16, 0) - 8;
          sign = 1'($urandom_range(1, 0));
          if (cell_k[c] == 2) begin
            // a BF16 value plus a half step, a little more or a little less
            logic [15:0] upper;
            logic [7:0]  lower;
            upper = {sign, 8'(exponent + 127), 7'($urandom)};
            case ($urandom_range(2, 0))
              0: lower = 8'h80;
              1: lower = 8'h81;
              default: lower = 8'h7F;
            endcase
            sums[c][b][lane] = {upper, lower, 8'h00};
          end
          else
            sums[c][b][lane] = near_tie_sum(8, cell_k[c] == 0 ? 3 : cell_k[c], exponent, sign);
          if ((cell_k[c] == 3 || cell_k[c] == 7) && b < cell_beats[c])
            if (two_step_lane(sums[c][b][lane], 8, cell_k[c]) !== inr_number::drain_lane(sums[c][b][lane], 8, cell_k[c]))
              telling++;
        end

    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 8; p++)
        peers[p] = p;
      for (int i = 7; i > 0; i--) begin
        pick = $urandom_range(i, 0);
        held = peers[i];
        peers[i] = peers[pick];
        peers[pick] = held;
      end
      for (int order = 0; order < cell_k[c]; order++)
        for (int b = 0; b < cell_beats[c]; b++) begin
          for (int lane = 0; lane < 32; lane++) begin
            if (order < 3)
              data[16*lane +: 16] = sum_part(sums[c][b][lane], 23 - 8 * order);
            else
              data[16*lane +: 16] = 16'h0000;
          end
          source.push_beat(data, source.cell_user(TAG_TIES, peers[order], c), b == cell_beats[c] - 1, 0);
        end
    end
    wait_ingress_idle(4000);

    // the planned sums are what the slot holds
    begin
      inr_slot ties;
      int      wrong;
      ties = model.slots[6];
      wrong = 0;
      for (int c = 0; c < 8; c++)
        for (int b = 0; b < cell_beats[c]; b++)
          if (cell_k[c] != 0)
            for (int lane = 0; lane < 32; lane++)
              if (ties.sums[4 * c + b][lane] !== sums[c][b][lane])
                wrong++;
      if (ties.tag != TAG_TIES || wrong != 0)
        fail($sformatf("the tie slot holds %0d sums other than planned", wrong));
    end
    $display("FIGURE scaler_two_step_lanes %0d", telling);
    if (telling < 256)
      fail($sformatf("only %0d lanes tell one rounding from two", telling));

    // The deadline closes the tie slot and its first row reaches the port.
    // An empty-mask slot and a plain one then close behind it.
    wait_egress_valid(4000);
    source.send_request(16'h5311, 8'h00, 2, NEVER_DEADLINE);
    source.send_request(16'h5312, 8'h0E, 8, NEVER_DEADLINE);
    wait_cycles(FILL_WAIT);
    sweep_high = 1;
    sweep_low = 1;
    sweep_count = 0;
    sweep_in_low = 0;
    egress_mode = READY_SWEEP;
    wait_open(9);
    for (int c = 0; c < 8; c++)
      for (int p = 1; p < 4; p++)
        source.send_cell(16'h5312, p, c, 4, c % 4);
    wait_all_done(6000);

    // Rows that trickle in while beats hold the banks. A drain issues
    // mostly in the cycles of init beats, and cells of three, four and five
    // peers mixed at random make those come now faster, now slower than the
    // top pops, so the FIFOs fill and empty by turns. Egress always ready
    // locks the pops to the first row after an empty FIFO, so two more rounds
    // let m_axis_tready fall in single cycles at random to move the pops
    // against the rows. Two slots close ahead of and inside each stream.
    for (int round = 0; round < 3; round++) begin
      logic [15:0] base;
      logic [7:0]  stream_masks [3] = '{8'h07, 8'h0F, 8'h1F};
      int          next_cell [3];
      int          next_peer [3];
      int          left;
      int          s;
      base = 16'h5320 + 16'(16 * round);
      egress_mode = round == 0 ? READY_HIGH : READY_RANDOM;
      ready_percent = round == 1 ? 85 : 70;
      source.send_request(base, 8'h42, 8, NEVER_DEADLINE);
      source.send_request(base + 16'd1, 8'h18, 4, NEVER_DEADLINE);
      for (int t = 0; t < 3; t++)
        source.send_request(base + 16'(2 + t), stream_masks[t] << (round % 2), 8, NEVER_DEADLINE);
      wait_open(14 + 5 * round);
      for (int c = 0; c < 8; c++) begin
        source.send_cell(base, 1, c);
        source.send_cell(base, 6, c);
      end
      left = 0;
      for (int t = 0; t < 3; t++) begin
        next_cell[t] = 0;
        next_peer[t] = 0;
        left += 8 * (3 + t);
      end
      while (left > 0) begin
        s = $urandom_range(2, 0);
        if (next_cell[s] == 8)
          continue;
        source.send_cell(base + 16'(2 + s), next_peer[s] + (round % 2), next_cell[s], 4, 0, 1,
                         $urandom_range(3, 0) == 0 ? $urandom_range(2, 1) : 0);
        left--;
        next_peer[s]++;
        if (next_peer[s] == 3 + s) begin
          next_peer[s] = 0;
          next_cell[s]++;
        end
        if (left == 60)
          for (int q = 0; q < 4; q++) begin
            source.send_cell(base + 16'd1, 3, q);
            source.send_cell(base + 16'd1, 4, q);
          end
      end
      wait_all_done(6000);
    end
    finish_run();
  endtask

  // Hand-computed near ties, so that a broken model cannot agree with a
  // broken design.
  task automatic check_model();
    logic [31:0] cases [5][5] = '{
      '{32'h3FBA_6000, 8, 3, 32'h4079, 32'h4078},
      '{32'hBFD5_C000, 8, 3, 32'hC08F, 32'hC08E},
      '{32'h3FD3_4FFF, 8, 7, 32'h3FF1, 32'h3FF2},
      '{32'h3FE4_6000, 8, 7, 32'h4003, 32'h4002},
      '{32'h3F83_B000, 8, 7, 32'h3F97, 32'h3F96}
    };
    foreach (cases[i]) begin
      if (inr_number::drain_lane(cases[i][0], int'(cases[i][1]), int'(cases[i][2])) !== cases[i][3][15:0])
        fail($sformatf("model: %h scaled by %0d/%0d gives %h, expected %h", cases[i][0], cases[i][1], cases[i][2],
                       inr_number::drain_lane(cases[i][0], int'(cases[i][1]), int'(cases[i][2])), cases[i][3][15:0]));
      if (two_step_lane(cases[i][0], int'(cases[i][1]), int'(cases[i][2])) !== cases[i][4][15:0])
        fail($sformatf("bench: %h scaled by %0d/%0d in two steps gives %h, expected %h", cases[i][0], cases[i][1],
                       cases[i][2], two_step_lane(cases[i][0], int'(cases[i][1]), int'(cases[i][2])), cases[i][4][15:0]));
    end
  endtask

  // MAIN

  initial begin
    model = new();
    source = new();
    rst_n = 1'b0;
    presetn = 1'b0;
    cycle = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    m_axis_tready = 1'b0;
    evt_ready = 1'b1;
    errors = 0;
    stimulus_reported = 0;
    checks_on = 0;
    ingress_wait = 0;
    request_wait = 0;
    egress_mode = READY_HIGH;
    ready_percent = 100;
    sweep_high = 1;
    sweep_low = 1;
    sweep_count = 0;
    sweep_in_low = 0;
    drain_slot = null;
    drain_beat = 0;
    events_seen = 0;
    ingress_beats = 0;
    egress_beats = 0;
    last_m_valid = 1'b0;
    last_m_ready = 1'b0;
    last_m_data = '0;
    last_m_user = '0;
    last_m_last = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "stall_release";
    check_model();

    // watchdog
    fork
      begin
        #(40 * 1000.0);
        $display("BENCH FAIL watchdog: %s still running after 40 us", test_name);
        $finish;
      end
    join_none

    case (test_name)
      "stall_release": test_stall_release();
      "one_peer_stream": test_one_peer_stream();
      "scaler_cases": test_scaler_cases();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
