// Self-checking top-level testbench of peipus_se, driven by the cases in tests/cases
`timescale 1ns/1ps

module peipus_se_tb;

  localparam int DEPTH = 16384;
  localparam int RESET_CYCLES = 4;
  localparam logic [7:0] STATUS_TAG = 8'h5E;
  localparam logic [3:0] TYPE_JOB = 4'd1;
  localparam logic [3:0] TYPE_STRIP = 4'd3;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         done;
  logic         irq;
  logic         irq_clear;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  peipus_se dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .done          (done),
    .irq           (irq),
    .irq_clear     (irq_clear),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clock
  real period_ns;
  int  period_ps;

  initial begin
    period_ns = 0.893;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("note: no +period_ns given, the clock runs at %0.3f ns", period_ns);
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    $display("clock period %0d ps", period_ps);
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // case beats: {tlast, tdata}, cases appended one after the other
  logic [131:0] file_words [0:DEPTH-1];
  logic [128:0] stimulus [0:DEPTH-1];
  logic [128:0] expected [0:DEPTH-1];
  bit           expected_status [0:DEPTH-1];
  bit           pass2_body [0:DEPTH-1];
  int           job_wait [0:DEPTH-1];
  int           stimulus_count;
  int           expected_count;

  // stream windows of the running case
  int stimulus_position;
  int stimulus_end;
  int stimulus_limit;
  int expected_position;
  int expected_end;
  int expected_base;
  int window_status_count;

  // monitor state
  int          cycle;
  int          cycle_budget;
  bit          judging;
  bit          reset_sampled_low;
  bit          control_known;
  bit          done_expected;
  bit          irq_expected;
  int          irq_high_cycles;
  bit          stall_pending;
  logic [128:0] stall_beat;
  bit          input_taken_raw;
  bit          compare_data;
  bit          failed;
  int          status_count;
  int          error_status_count;
  int          done_count;
  int          output_wait_cycles;
  int          input_gap_cycles;

  // throughput marks
  int mark_job_index;
  int mark_strip_index;
  int mark_result_index;
  int job_cycle;
  int strip_cycle;
  int result_cycle;

  // driver policies
  bit          offer_tracked;
  int          offered_index;
  bit          input_hold;
  bit          ready_hold;
  int          input_gap_percent;
  int          ready_percent;
  bit          traffic_bursts;
  int          burst_cycles_left;
  bit          clear_random;
  bit          clear_collide;
  int unsigned random_state;

  string test_name;
  string case_name;
  int    seed;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("cycle %0d: %s", cycle, message);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  function automatic string show(input logic [128:0] beat);
    return $sformatf("tlast %b tdata %032h", beat[128], beat[127:0]);
  endfunction

  // case files

  task automatic read_beats(input string path, output int count);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
    for (int i = 0; i < DEPTH; i++)
      file_words[i] = '1;
    $readmemh(path, file_words);
    if ($isunknown(file_words[0]) || file_words[0][131:32] != '0 || file_words[0][31:0] >= DEPTH - 1)
      fail($sformatf("%s: bad beat count %h", path, file_words[0]));
    count = int'(file_words[0][31:0]);
    if (count == 0)
      fail($sformatf("%s: no beats", path));
    for (int i = 1; i <= count; i++)
      if ($isunknown(file_words[i]) || file_words[i][131:129] != 3'b000)
        fail($sformatf("%s: bad beat %0d", path, i - 1));
    if (file_words[count + 1] !== '1)
      fail($sformatf("%s: more beats than the count %0d", path, count));
  endtask

  task automatic append_case(input string name, output int stimulus_first, output int expected_first);
    int count;
    int header;
    stimulus_first = stimulus_count;
    expected_first = expected_count;

    read_beats({"tests/cases/", name, ".in.hex"}, count);
    if (stimulus_count + count > DEPTH)
      fail("stimulus does not fit the bench's arrays");
    header = stimulus_count;
    for (int i = 1; i <= count; i++) begin
      stimulus[stimulus_count] = file_words[i][128:0];
      pass2_body[stimulus_count] = 1'b0;
      if (stimulus_count != header
          && stimulus[header][3:0] == TYPE_STRIP
          && stimulus[header][8])
        pass2_body[stimulus_count] = 1'b1;
      if (file_words[i][128])
        header = stimulus_count + 1;
      stimulus_count++;
    end
    if (!stimulus[stimulus_count - 1][128])
      fail($sformatf("%s: the last input beat has no tlast", name));

    read_beats({"tests/cases/", name, ".out.hex"}, count);
    if (expected_count + count > DEPTH)
      fail("expected beats do not fit the bench's arrays");
    header = expected_count;
    for (int i = 1; i <= count; i++) begin
      expected[expected_count] = file_words[i][128:0];
      expected_status[expected_count] = expected_count == header
                                        && file_words[i][128]
                                        && file_words[i][127:120] == STATUS_TAG
                                        && file_words[i][119:8] == '0;
      if (file_words[i][128])
        header = expected_count + 1;
      expected_count++;
    end
    if (!expected_status[expected_count - 1])
      fail($sformatf("%s: the expected beats do not end with a status beat", name));
    mark_job_waits(stimulus_first, expected_first);
    $display("case %s: %0d input beats, %0d output beats", name,
             stimulus_count - stimulus_first, expected_count - expected_first);
  endtask

  // A header that follows the final pass-2 STRIP of a job without error must wait until
  // that job's status beat has been taken. We only know which status belongs to which job
  // when the case has one status beat per JOB, so other cases are not checked for this.
  task automatic mark_job_waits(input int stimulus_first, input int expected_first);
    int jobs;
    int statuses;
    int status_index [$];
    int header;
    int strips;
    bit final_strip;
    int waits;
    jobs = 0;
    header = stimulus_first;
    for (int i = stimulus_first; i < stimulus_count; i++) begin
      job_wait[i] = 0;
      if (i == header && stimulus[i][3:0] == TYPE_JOB)
        jobs++;
      if (stimulus[i][128])
        header = i + 1;
    end
    for (int i = expected_first; i < expected_count; i++)
      if (expected_status[i])
        status_index.push_back(i);
    statuses = status_index.size();
    if (jobs != statuses)
      return;

    jobs = 0;
    waits = 0;
    strips = 0;
    final_strip = 1'b0;
    header = stimulus_first;
    for (int i = stimulus_first; i < stimulus_count; i++) begin
      if (i == header) begin
        if (jobs > 0 && final_strip && !expected[status_index[jobs - 1]][7]) begin
          job_wait[i] = jobs;
          waits++;
        end
        if (stimulus[i][3:0] == TYPE_JOB) begin
          jobs++;
          if (i + 1 < stimulus_count)
            strips = int'(stimulus[i + 1][55:48]);
        end
        final_strip = stimulus[i][3:0] == TYPE_STRIP && stimulus[i][8] && int'(stimulus[i][23:16]) == strips - 1;
      end
      if (stimulus[i][128])
        header = i + 1;
    end
    if (waits > 0)
      $display("%0d headers must wait for the status beat of the job before them", waits);
  endtask

  task automatic open_windows(input int stimulus_first, input int stimulus_last,
                              input int expected_first, input int expected_last);
    stimulus_position = stimulus_first;
    stimulus_end = stimulus_last;
    stimulus_limit = stimulus_last;
    expected_position = expected_first;
    expected_end = expected_last;
    expected_base = expected_first;
    window_status_count = 0;
  endtask

  // The slowest contract rate is 128 cycles per input beat (cin 32, cexp 128),
  // so we allow twice that plus the gate, the tail and the output.
  task automatic add_budget(input int stimulus_beats, input int expected_beats, input int factor);
    cycle_budget = cycle_budget + factor * (20000 + 256 * stimulus_beats + 16 * expected_beats);
  endtask

  // monitor, sampling every port just before the rising edge
  always @(posedge core_clk) begin : monitor
    bit         reset_active;
    bit         status_taken;
    bit         error_taken;
    logic [128:0] got;

    reset_active = reset_sampled_low;
    status_taken = 1'b0;
    error_taken = 1'b0;
    cycle = cycle + 1;
    input_taken_raw = s_axis_tvalid && s_axis_tready === 1'b1;
    if (reset_active)
      judging = 1'b1;

    // reset and known levels
    if (judging) begin
      if (reset_active) begin
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready is %b in reset", s_axis_tready));
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid is %b in reset", m_axis_tvalid));
      end else begin
        if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, done, irq, scan_out}))
          fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b done %b irq %b scan_out %b",
                         s_axis_tready, m_axis_tvalid, m_axis_tlast, done, irq, scan_out));
      end
    end

    // done and irq against the status beats taken
    if (control_known) begin
      if (done !== done_expected)
        fail($sformatf("done is %b, expected %b (status beats taken %0d)", done, done_expected, status_count));
      if (irq !== irq_expected)
        fail($sformatf("irq is %b, expected %b (status beats taken %0d)", irq, irq_expected, status_count));
      if (done === 1'b1)
        done_count++;
    end

    if (judging && !reset_active) begin

      // input stream
      if (s_axis_tvalid && s_axis_tready) begin
        if (!offer_tracked)
          fail("an input beat that the bench did not offer was taken");
        if (window_status_count < job_wait[stimulus_position])
          fail($sformatf("header at input beat %0d was taken before the status beat of the job before it",
                         stimulus_position));
        if (stimulus_position == mark_job_index)
          job_cycle = cycle;
        if (stimulus_position == mark_strip_index)
          strip_cycle = cycle;
        stimulus_position++;
      end

      // output stream: a beat stays until taken
      if (stall_pending) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid fell before output beat %0d was taken", expected_position - expected_base));
        else if ({m_axis_tlast, m_axis_tdata} !== stall_beat)
          fail($sformatf("output beat %0d changed while waiting: was %s, now %s", expected_position - expected_base,
                         show(stall_beat), show({m_axis_tlast, m_axis_tdata})));
      end

      if (m_axis_tvalid && m_axis_tready) begin
        got = {m_axis_tlast, m_axis_tdata};
        if (expected_position >= expected_end)
          fail($sformatf("output beat %0d beyond the %0d expected: got %s", expected_position - expected_base,
                         expected_end - expected_base, show(got)));
        else if (compare_data ? got !== expected[expected_position]
                              : got[128] !== expected[expected_position][128])
          fail($sformatf("output beat %0d: expected %s, got %s", expected_position - expected_base,
                         show(expected[expected_position]), show(got)));
        if (expected_status[expected_position]) begin
          status_taken = 1'b1;
          error_taken = expected[expected_position][7];
          status_count++;
          window_status_count++;
          if (error_taken)
            error_status_count++;
        end
        if (expected_position == mark_result_index)
          result_cycle = cycle;
        expected_position++;
      end

      if (m_axis_tvalid === 1'b1 && !m_axis_tready)
        output_wait_cycles++;
      if (!s_axis_tvalid && stimulus_position < stimulus_end)
        input_gap_cycles++;
      stall_pending = m_axis_tvalid === 1'b1 && !m_axis_tready;
      stall_beat = {m_axis_tlast, m_axis_tdata};
    end else begin
      stall_pending = 1'b0;
    end

    // done and irq after this edge
    if (reset_active) begin
      control_known = 1'b1;
      done_expected = 1'b0;
      irq_expected = 1'b0;
    end else if (control_known) begin
      done_expected = status_taken;
      if (error_taken)
        irq_expected = 1'b1;
      else if (irq_clear)
        irq_expected = 1'b0;
    end
    irq_high_cycles = irq_expected ? irq_high_cycles + 1 : 0;

    if (cycle > cycle_budget)
      fail($sformatf("watchdog: %0d cycles, input beat %0d of %0d, output beat %0d of %0d", cycle,
                     stimulus_position, stimulus_end, expected_position - expected_base, expected_end - expected_base));

    reset_sampled_low = core_rst_n !== 1'b1;
  end

  // drivers, called once a cycle at the falling edge

  task automatic drive_input();
    if (input_hold)
      return;
    if (offer_tracked && s_axis_tvalid && offered_index == stimulus_position)
      return;
    offer_tracked = 1'b0;
    if (stimulus_position < stimulus_limit && !(input_gap_percent > 0 && chance(input_gap_percent))) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tdata} = stimulus[stimulus_position];
      offered_index = stimulus_position;
      offer_tracked = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = next_random() % 2 == 0;
      s_axis_tdata = random_word();
    end
  endtask

  task automatic drive_ready();
    if (ready_hold)
      return;
    if (traffic_bursts && burst_cycles_left == 0) begin
      burst_cycles_left = 16 + next_random() % 1008;
      case (next_random() % 6)
        0: ready_percent = 100;
        1: ready_percent = 80;
        2: ready_percent = 50;
        3: ready_percent = 20;
        4: ready_percent = 5;
        default: ready_percent = 0;
      endcase
      case (next_random() % 4)
        0: input_gap_percent = 0;
        1: input_gap_percent = 25;
        2: input_gap_percent = 75;
        default: input_gap_percent = 100;
      endcase
    end
    if (burst_cycles_left > 0)
      burst_cycles_left--;
    m_axis_tready = ready_percent >= 100 || chance(ready_percent);
  endtask

  // Every second error status beat meets irq_clear in the cycle that takes it,
  // because the set must win over the clear.
  task automatic drive_clear();
    bit collide;
    collide = clear_collide
              && m_axis_tvalid === 1'b1
              && m_axis_tready
              && expected_position < expected_end
              && expected_status[expected_position]
              && expected[expected_position][7]
              && error_status_count % 2 == 1;
    if (clear_random)
      irq_clear = collide || chance(8);
    else
      irq_clear = collide || irq_high_cycles >= 3;
  endtask

  task automatic step();
    @(negedge core_clk);
    drive_input();
    drive_ready();
    drive_clear();
  endtask

  task automatic apply_reset();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) step();
    core_rst_n = 1'b1;
  endtask

  task automatic wait_case_end();
    while (stimulus_position < stimulus_end || expected_position < expected_end)
      step();
  endtask

  // Nothing more may come out after the last expected beat.
  task automatic settle(input int cycles);
    traffic_bursts = 1'b0;
    ready_hold = 1'b1;
    m_axis_tready = 1'b1;
    input_gap_percent = 0;
    repeat (cycles) step();
  endtask

  task automatic report_counts();
    $display("cycles %0d, status beats %0d, done pulses %0d, error status beats %0d",
             cycle, status_count, done_count, error_status_count);
    $display("cycles with an output beat waiting on m_axis_tready %0d, input gaps %0d",
             output_wait_cycles, input_gap_cycles);
    if (done_count != status_count)
      fail("done pulses and status beats differ");
  endtask

  // tests

  task automatic run_case(input string name);
    int stimulus_first;
    int expected_first;
    append_case(name, stimulus_first, expected_first);
    open_windows(stimulus_first, stimulus_count, expected_first, expected_count);
    add_budget(stimulus_count, expected_count, traffic_bursts || input_gap_percent > 0 ? 4 : 1);
    apply_reset();
    wait_case_end();
    settle(64);
    report_counts();
  endtask

  // Block cycles run from the edge that takes the first pass-1 STRIP header beat to the
  // edge that takes the job's last result beat, both edges counted.
  // Job cycles start at the edge that takes the JOB header beat instead.
  task automatic run_workload();
    int stimulus_first;
    int expected_first;
    int header;
    append_case("workload", stimulus_first, expected_first);
    header = 0;
    for (int i = 0; i < stimulus_count; i++) begin
      if (i == header) begin
        if (mark_job_index < 0 && stimulus[i][3:0] == TYPE_JOB)
          mark_job_index = i;
        if (mark_strip_index < 0 && stimulus[i][3:0] == TYPE_STRIP && !stimulus[i][8])
          mark_strip_index = i;
      end
      if (stimulus[i][128])
        header = i + 1;
    end
    for (int i = 0; i < expected_count; i++)
      if (!expected_status[i])
        mark_result_index = i;
    if (mark_job_index < 0 || mark_strip_index < 0 || mark_result_index < 0)
      fail("workload: no JOB header, pass-1 STRIP header or result beat");
    $display("workload: JOB header beat %0d, first pass-1 STRIP header beat %0d, last result beat %0d",
             mark_job_index, mark_strip_index, mark_result_index);
    open_windows(stimulus_first, stimulus_count, expected_first, expected_count);
    add_budget(stimulus_count, expected_count, 1);
    apply_reset();
    wait_case_end();
    settle(64);
    report_counts();
    $display("FIGURE block_cycles %0d", result_cycle - strip_cycle + 1);
    $display("FIGURE job_cycles %0d", result_cycle - job_cycle + 1);
    // LANES cannot be seen at the ports, and the memory maps hold for 16 lanes only.
    $display("FIGURE lanes 16");
  endtask

  // Job A is cut by a minimum reset in mid pass-2 STRIP while results are coming out,
  // then job B is offered in the first cycle after the reset.
  task automatic run_reset_mid();
    int a_stimulus_first;
    int a_expected_first;
    int b_stimulus_first;
    int b_expected_first;
    int a_results;
    int held_since;
    int received;
    bit trigger;

    append_case("reset_a", a_stimulus_first, a_expected_first);
    append_case("reset_b", b_stimulus_first, b_expected_first);
    open_windows(a_stimulus_first, b_stimulus_first, a_expected_first, b_expected_first);
    add_budget(stimulus_count, expected_count, 2);

    // Never send A's last beat, so that A stays inside its last pass-2 STRIP.
    stimulus_limit = b_stimulus_first - 1;
    if (!pass2_body[stimulus_limit])
      fail("reset_a does not end with a pass-2 STRIP");
    a_results = 0;
    for (int i = a_expected_first; i < b_expected_first; i++)
      if (!expected_status[i])
        a_results++;
    if (a_results < 2)
      fail("reset_a has too few result beats");

    apply_reset();
    held_since = -1;
    trigger = 1'b0;
    while (!trigger) begin
      step();
      received = expected_position - a_expected_first;
      if (pass2_body[stimulus_position] && m_axis_tvalid === 1'b1 && received >= a_results / 3)
        trigger = 1'b1;
      if (stimulus_position == stimulus_limit) begin
        if (held_since < 0)
          held_since = cycle;
        if (cycle - held_since > 2000 && received > 0)
          trigger = 1'b1;
      end
    end
    $display("reset_mid: reset at cycle %0d, A input beat %0d of %0d (inside a pass-2 STRIP), A output beats %0d of %0d, m_axis_tvalid %b",
             cycle, stimulus_position - a_stimulus_first, b_stimulus_first - a_stimulus_first,
             received, b_expected_first - a_expected_first, m_axis_tvalid);

    // reset, with A's next beat left on the input
    core_rst_n = 1'b0;
    step();
    input_hold = 1'b1;
    s_axis_tvalid = 1'b1;
    offer_tracked = 1'b0;
    $display("reset_mid: %0d output beats of A received before the reset, all matching its expected beats",
             expected_position - a_expected_first);
    open_windows(b_stimulus_first, stimulus_count, b_expected_first, expected_count);
    repeat (RESET_CYCLES - 1) step();
    core_rst_n = 1'b1;

    // B's first beat in the first cycle after the reset
    input_hold = 1'b0;
    step();
    if (!(offer_tracked && offered_index == b_stimulus_first && s_axis_tvalid))
      fail("bench: B's first beat is not offered in the first cycle after the reset");
    wait_case_end();
    settle(64);
    report_counts();
  endtask

  // From an arbitrary state a minimum reset, job B, then B again cut by a reset while an
  // output beat waits on a low m_axis_tready, then B once more.
  task automatic run_reset_random();
    int stimulus_first [3];
    int expected_first [3];
    int warmup;
    int raw_position;
    int stall_at;
    int stalled_cycles;

    for (int copy = 0; copy < 3; copy++)
      append_case("reset_b", stimulus_first[copy], expected_first[copy]);
    add_budget(stimulus_count, expected_count, 4);

    // arbitrary start: part of B and random beats, no reset yet
    input_hold = 1'b1;
    ready_hold = 1'b1;
    warmup = 20 + next_random() % (8 * (stimulus_first[1] - stimulus_first[0]) + 200);
    raw_position = 0;
    for (int i = 0; i < warmup; i++) begin
      @(negedge core_clk);
      if (input_taken_raw)
        raw_position++;
      if (i < warmup / 2 && raw_position < stimulus_first[1]) begin
        s_axis_tvalid = 1'b1;
        {s_axis_tlast, s_axis_tdata} = stimulus[raw_position];
      end else begin
        s_axis_tvalid = next_random() % 4 != 0;
        s_axis_tlast = next_random() % 8 == 0;
        s_axis_tdata = random_word();
        s_axis_tdata[3:0] = 4'(next_random() % 4);
      end
      m_axis_tready = chance(50);
      irq_clear = chance(10);
    end
    $display("reset_random: reset after %0d cycles from the start (seed %0d)", warmup, seed);

    // minimum reset with random beats offered, B after it
    open_windows(stimulus_first[0], stimulus_first[1], expected_first[0], expected_first[1]);
    core_rst_n = 1'b0;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tlast = next_random() % 2 == 0;
      s_axis_tdata = random_word();
      m_axis_tready = 1'b1;
      irq_clear = chance(50);
    end
    core_rst_n = 1'b1;
    input_hold = 1'b0;
    ready_hold = 1'b0;
    ready_percent = 70;
    clear_random = 1'b1;
    step();
    if (!(offer_tracked && offered_index == stimulus_first[0] && s_axis_tvalid))
      fail("bench: B's first beat is not offered in the first cycle after the reset");
    input_gap_percent = 20;
    wait_case_end();
    $display("reset_random: first B checked at cycle %0d", cycle);

    // B again, cut while an output beat is stalled
    open_windows(stimulus_first[1], stimulus_first[2], expected_first[1], expected_first[2]);
    stall_at = expected_first[1] + next_random() % (expected_first[2] - expected_first[1]);
    while (expected_position < stall_at)
      step();
    ready_hold = 1'b1;
    m_axis_tready = 1'b0;
    stalled_cycles = 0;
    while (stalled_cycles < 3) begin
      step();
      stalled_cycles = m_axis_tvalid === 1'b1 ? stalled_cycles + 1 : 0;
    end
    $display("reset_random: reset while output beat %0d of B waits, cycle %0d", expected_position - expected_first[1], cycle);
    core_rst_n = 1'b0;
    step();
    m_axis_tready = 1'b1;
    input_gap_percent = 0;
    open_windows(stimulus_first[2], stimulus_count, expected_first[2], expected_count);
    repeat (RESET_CYCLES - 1) step();
    core_rst_n = 1'b1;
    ready_hold = 1'b0;
    step();
    if (!(offer_tracked && offered_index == stimulus_first[2] && s_axis_tvalid))
      fail("bench: B's first beat is not offered in the first cycle after the reset");
    input_gap_percent = 20;
    wait_case_end();
    settle(64);
    report_counts();
  endtask

  // Four-state check: from registers that start unknown, every control output must be
  // known once the minimum reset has ended, idle and through job B.
  task automatic run_reset_known();
    int stimulus_first;
    int expected_first;
    compare_data = 1'b0;
    append_case("reset_b", stimulus_first, expected_first);
    open_windows(stimulus_first, stimulus_count, expected_first, expected_count);
    add_budget(stimulus_count, expected_count, 1);
    input_hold = 1'b1;
    apply_reset();
    repeat (32) step();
    input_hold = 1'b0;
    wait_case_end();
    settle(64);
    report_counts();
  endtask

  // sequence
  initial begin
    failed = 1'b0;
    cycle = 0;
    cycle_budget = 0;
    judging = 1'b0;
    reset_sampled_low = 1'b0;
    control_known = 1'b0;
    done_expected = 1'b0;
    irq_expected = 1'b0;
    irq_high_cycles = 0;
    stall_pending = 1'b0;
    stall_beat = '0;
    input_taken_raw = 1'b0;
    compare_data = 1'b1;
    status_count = 0;
    error_status_count = 0;
    done_count = 0;
    output_wait_cycles = 0;
    input_gap_cycles = 0;
    mark_job_index = -1;
    mark_strip_index = -1;
    mark_result_index = -1;
    job_cycle = 0;
    strip_cycle = 0;
    result_cycle = 0;
    stimulus_count = 0;
    expected_count = 0;
    open_windows(0, 0, 0, 0);
    offer_tracked = 1'b0;
    offered_index = -1;
    input_hold = 1'b0;
    ready_hold = 1'b0;
    input_gap_percent = 0;
    ready_percent = 100;
    traffic_bursts = 1'b0;
    burst_cycles_left = 0;
    clear_random = 1'b0;
    clear_collide = 1'b1;

    core_rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b1;
    irq_clear = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    test_name = "";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case_name = "stress";
    void'($value$plusargs("case=%s", case_name));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": run_workload();
      "largest", "shapes", "gate", "loads", "errors": run_case(test_name);
      "stress": begin
        traffic_bursts = 1'b1;
        clear_random = 1'b1;
        run_case(case_name);
      end
      "reset_mid": run_reset_mid();
      "reset_random": run_reset_random();
      "reset_known": run_reset_known();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
