`timescale 1ns/1ps
module equalizer_compare_tb;

  localparam int EQ_TAPS = 11;
  localparam int MISMATCH_LIMIT = 5;
  localparam int LONG_RUN_CYCLES = 120000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               clear = 1'b0;
  logic               adapt_enable = 1'b0;
  logic [3:0]         step_shift = 4'd9;
  logic               tap_write = 1'b0;
  logic [3:0]         tap_index = '0;
  logic [15:0]        tap_wdata = '0;
  logic               x_valid = 1'b0;
  logic signed [7:0]  x = '0;
  logic               slice_valid;
  logic signed [1:0]  slice_d;
  logic signed [9:0]  slice_error;

  logic               revision_z_valid;
  logic signed [8:0]  revision_z;
  logic               revision_busy;
  logic [15:0]        revision_tap_rdata;
  logic               release_z_valid;
  logic signed [8:0]  release_z;
  logic               release_busy;
  logic [15:0]        release_tap_rdata;

  always #3.65 clk = ~clk;

  // DESIGNS
  equalizer u_revision (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .adapt_enable(adapt_enable),
    .step_shift  (step_shift),
    .tap_write   (tap_write),
    .tap_index   (tap_index),
    .tap_wdata   (tap_wdata),
    .tap_rdata   (revision_tap_rdata),
    .x_valid     (x_valid),
    .x           (x),
    .slice_valid (slice_valid),
    .slice_d     (slice_d),
    .slice_error (slice_error),
    .z_valid     (revision_z_valid),
    .z           (revision_z),
    .busy        (revision_busy)
  );

  equalizer_release10 u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .adapt_enable(adapt_enable),
    .step_shift  (step_shift),
    .tap_write   (tap_write),
    .tap_index   (tap_index),
    .tap_wdata   (tap_wdata),
    .tap_rdata   (release_tap_rdata),
    .x_valid     (x_valid),
    .x           (x),
    .slice_valid (slice_valid),
    .slice_d     (slice_d),
    .slice_error (slice_error),
    .z_valid     (release_z_valid),
    .z           (release_z),
    .busy        (release_busy)
  );

  // SLICER
  // Decision and error are registered with each output and slice_valid
  // follows z_valid by one cycle, as in the Viterbi detector.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_d     <= '0;
      slice_error <= '0;
    end else if (clear) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= release_z_valid;
      if (release_z_valid) begin
        slice_d     <= 2'($signed($urandom_range(0, 2)) - 1);
        slice_error <= ($urandom_range(0, 7) == 0) ? 10'sd0 : 10'($urandom);
      end
    end
  end

  // COMPARISON
  // z is left out from the start of a scan shift until the next clear or
  // reset, because the shift leaves the two designs' product operands apart.
  string scenario = "";
  string phase = "";
  int    cycle_count = 0;
  int    mismatches = 0;
  int    scenario_mismatches = 0;
  int    scenario_cycles = 0;
  int    outputs = 0;
  int    saturated = 0;
  int    lms_updates = 0;
  bit    z_check = 1'b1;

  always begin
    @(negedge clk);
    #3.0;
    cycle_count++;
    scenario_cycles++;
    if (release_z_valid) begin
      outputs++;
      if (release_z == 9'sd255 || release_z == -9'sd256) begin
        saturated++;
      end
    end
    if (u_release.lms_valid && !u_release.error_zero && rst_n) begin
      lms_updates++;
    end
    if (revision_z_valid !== release_z_valid || revision_busy !== release_busy
        || revision_tap_rdata !== release_tap_rdata || (z_check && revision_z !== release_z)) begin
      mismatches++;
      scenario_mismatches++;
      $display("MISMATCH scenario %s, %s, cycle %0d: z_valid %b/%b z %0d/%0d busy %b/%b tap_rdata[%0d] %h/%h (revision/release 1.0)",
               scenario, phase, cycle_count, revision_z_valid, release_z_valid, revision_z, release_z,
               revision_busy, release_busy, tap_index, revision_tap_rdata, release_tap_rdata);
      if (mismatches >= MISMATCH_LIMIT) begin
        $display("FAIL equalizer_compare: stopped after %0d mismatches", mismatches);
        $fatal(1);
      end
    end
  end

  // STIMULUS STATE
  int unsigned write_plan = 0;      // bit k: tap write k cycles from now
  int          write_offset = -1;   // write after a sample, -1 for none
  int          write_share = 2;     // one sample in write_share gets that write
  int          write_per_mille = 0;
  int          reset_per_mille = 0;
  int          reset_cycles = 0;
  int          clear_per_mille = 0;
  int          gap_mode = 0;
  int          tap_bias = 0;        // 1 keeps writes to the real taps
  bit          in_read = 1'b0;
  bit          clear_last = 1'b0;
  int          since_sample = 99;
  int          since_write = 99;
  int          write_age [6];       // 0..3 after a sample, 4 later, 5 one before
  int          write_age_outside [6];

  function automatic logic signed [7:0] random_sample();
    case ($urandom_range(0, 9))
      0:       return ($urandom_range(0, 1) != 0) ? 8'sd127 : -8'sd128;
      1, 2, 3: return 8'(($urandom_range(0, 2) - 1) * 64 + $signed($urandom_range(0, 16)) - 8);
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] random_tap();
    case ($urandom_range(0, 9))
      0:       return 16'h7fff;
      1:       return 16'h8000;
      2, 3:    return 16'($urandom);
      4, 5:    return 16'h4000 + 16'($signed($urandom_range(0, 4095)) - 2048);
      default: return 16'($signed($urandom_range(0, 8191)) - 4096);
    endcase
  endfunction

  function automatic int random_gap();
    int roll;
    roll = $urandom_range(0, 99);
    case (gap_mode)
      1:       return (roll < 85) ? 0 : 1;
      2:       return (roll < 60) ? $urandom_range(1, 3) : $urandom_range(4, 24);
      default: return (roll < 55) ? 0 : (roll < 93) ? 1 : (roll < 98) ? $urandom_range(2, 3) : $urandom_range(4, 12);
    endcase
  endfunction

  function automatic logic [3:0] random_index();
    if (tap_bias != 0 || $urandom_range(0, 5) != 0) begin
      return 4'($urandom_range(0, EQ_TAPS - 1));
    end
    return 4'($urandom_range(EQ_TAPS, 15));
  endfunction

  // ONE CYCLE
  // Inputs change at the falling edge and are compared 3 ns later.
  task automatic cycle(input bit sample = 1'b0, input bit start = 1'b0, input bit write = 1'b0);
    bit random_reset;
    @(negedge clk);
    if (clear_last) begin
      z_check = 1'b1;
    end
    random_reset = (reset_per_mille != 0) && ($urandom_range(0, 999) < reset_per_mille);
    if (reset_cycles > 0 || random_reset) begin
      rst_n = 1'b0;
      reset_cycles = (reset_cycles > 0) ? reset_cycles - 1 : 0;
      in_read = 1'b0;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      z_check = 1'b1;
    end
    start = start || ((clear_per_mille != 0) && ($urandom_range(0, 999) < clear_per_mille));
    clear = start;
    clear_last = start;
    if (start) begin
      in_read = 1'b1;
      step_shift = 4'($urandom_range(0, 15));
    end
    x_valid = sample;
    x = random_sample();
    if (sample && write_offset >= 0 && $urandom_range(1, write_share) == 1) begin
      write_plan |= 1 << write_offset;
    end
    write = write || write_plan[0]
            || ((write_per_mille != 0) && ($urandom_range(0, 999) < write_per_mille));
    write_plan >>= 1;
    tap_write = write;
    tap_index = random_index();
    tap_wdata = random_tap();

    // write coverage
    if (sample) begin
      since_sample = 0;
    end else if (since_sample < 99) begin
      since_sample++;
    end
    if (since_write == 0 && sample && rst_n) begin
      if (in_read) write_age[5]++;
      else write_age_outside[5]++;
    end
    since_write = (write && tap_index < EQ_TAPS && rst_n) ? 0 : 99;
    if (since_write == 0) begin
      if (in_read) write_age[(since_sample > 4) ? 4 : since_sample]++;
      else write_age_outside[(since_sample > 4) ? 4 : since_sample]++;
    end
  endtask

  task automatic idle(input int count);
    repeat (count) cycle();
  endtask

  task automatic start_read(input bit adapt);
    adapt_enable = adapt;
    cycle(.start(1'b1));
  endtask

  task automatic samples(input int count, input int toggles = 0);
    int toggle_at [$];
    repeat (toggles) toggle_at.push_back($urandom_range(1, count - 1));
    for (int n = 0; n < count; n++) begin
      foreach (toggle_at[k]) begin
        if (toggle_at[k] == n) adapt_enable = !adapt_enable;
      end
      cycle(.sample(1'b1));
      idle(random_gap());
    end
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((release_busy || revision_busy || slice_valid || write_plan != 0) && limit < 200) begin
      cycle();
      limit++;
    end
    idle(4);
    in_read = 1'b0;
  endtask

  task automatic read(input int count, input bit adapt, input int toggles = 0);
    start_read(adapt);
    idle($urandom_range(0, 2));
    samples(count, toggles);
    drain();
  endtask

  task automatic core_reset(input int length);
    reset_cycles = length;
    repeat (length) cycle();
  endtask

  // SCAN SHIFT
  // Every clock gate is open while scan_en is high. At the end of the shift
  // both designs get the same random taps, and the revision's operand copies
  // are filled with values unrelated to them, as a shifted chain leaves them.
  int stale_copies = 0;

  task automatic scan_shift(input int length);
    logic [15:0] value;
    int          resets;
    int          clears;
    int          writes;
    int          offset;
    bit          quiet;
    resets = reset_per_mille;
    clears = clear_per_mille;
    writes = write_per_mille;
    offset = write_offset;
    reset_per_mille = 0;
    clear_per_mille = 0;
    write_per_mille = 0;
    write_offset = -1;
    write_plan = 0;
    z_check = 1'b0;
    scan_en = 1'b1;

    // The last three shift cycles load no tap, so that no copy reloads
    // after the deposit and before the read's clear.
    for (int n = 0; n < length; n++) begin
      quiet = n >= length - 3;
      adapt_enable = !quiet && $urandom_range(0, 1) != 0;
      cycle(.sample($urandom_range(0, 1) != 0), .write(!quiet && $urandom_range(0, 3) == 0));
    end

    @(negedge clk);
    for (int j = 0; j < EQ_TAPS; j++) begin
      value = random_tap();
      u_revision.tap[j] = value;
      u_release.tap[j] = value;
      u_release.product[j] = 16'($urandom);
`ifndef NO_OPERAND_COPIES
      u_revision.tap_operand[j] = 10'($urandom);
`endif
    end
`ifndef NO_OPERAND_COPIES
    u_revision.x_operand = 8'($urandom);
`endif
    scan_en = 1'b0;
    clear = 1'b0;
    x_valid = 1'b0;
    tap_write = 1'b0;
    write_plan = 0;
    reset_per_mille = resets;
    clear_per_mille = clears;
    write_per_mille = writes;
    write_offset = offset;
  endtask

  task automatic count_stale_copies();
`ifndef NO_OPERAND_COPIES
    for (int j = 0; j < EQ_TAPS; j++) begin
      if (u_revision.tap_operand[j] !== 10'(u_revision.tap[j] >>> 6)) stale_copies++;
    end
`endif
  endtask

  // SCENARIO RESULTS
  int failed_scenarios = 0;

  string title = "";

  task automatic begin_scenario(input string number, input string name);
    scenario = number;
    title = name;
    scenario_mismatches = 0;
    scenario_cycles = 0;
    outputs = 0;
    saturated = 0;
    lms_updates = 0;
  endtask

  task automatic end_scenario(input bit covered, input string detail);
    string verdict;
    string line;
    verdict = "PASS";
    if (scenario_mismatches != 0 || !covered) begin
      verdict = "FAIL";
      failed_scenarios++;
    end
    $sformat(line, "%s scenario %s (%s): %0d cycles, %0d outputs, %0d saturated, %0d LMS updates, %0d mismatches",
             verdict, scenario, title, scenario_cycles, outputs, saturated, lms_updates, scenario_mismatches);
    if (detail.len() != 0) line = {line, ", ", detail};
    $display("%s", line);
    if (!covered) $display("  scenario %s did not reach every case it must cover", scenario);
  endtask

  // WATCHDOG
  initial begin
    #20ms;
    $display("FAIL equalizer_compare: time limit");
    $fatal(1);
  end

  // SCENARIOS
  initial begin
    int updates_on;
    int updates_off;
    int mid_read_resets;
    bit covered;
    string detail;

`ifdef NO_OPERAND_COPIES
    $display("revision side built without operand copies, scan deposit covers taps only");
`endif

    // 1: reads from reset taps
    begin_scenario("1", "reads from reset taps");
    phase = "samples after the power-up reset, before any clear";
    core_reset(3);
    samples(40);
    drain();
    phase = "adapting read";
    read(1500, 1'b1);
    updates_on = lms_updates;
    core_reset(3);
    phase = "frozen read";
    read(1000, 1'b0);
    updates_off = lms_updates - updates_on;
    core_reset(2);
    phase = "read with adaptation toggled";
    read(1200, 1'b1, 3);
    core_reset(4);
    phase = "read with a sample in most cycles";
    gap_mode = 1;
    read(800, 1'b1);
    phase = "read with long gaps";
    gap_mode = 2;
    read(400, 1'b0);
    gap_mode = 0;
    $sformat(detail, "%0d LMS updates adapting, %0d frozen", updates_on, updates_off);
    end_scenario(updates_on > 0 && updates_off == 0, detail);

    // 2: core reset alone, inside and between reads
    begin_scenario("2", "core reset inside and between reads");
    mid_read_resets = 0;
    phase = "reset inside a read";
    for (int trial = 0; trial < 8; trial++) begin
      start_read(trial % 4 != 3);
      samples($urandom_range(50, 400));
      idle($urandom_range(0, 3));
      core_reset($urandom_range(1, 5));
      mid_read_resets++;
      samples($urandom_range(150, 500), (trial % 3 == 0) ? 1 : 0);
      drain();
    end
    phase = "reset between reads";
    for (int trial = 0; trial < 4; trial++) begin
      read($urandom_range(100, 300), 1'b1);
      idle($urandom_range(0, 6));
      core_reset($urandom_range(1, 5));
      idle($urandom_range(0, 6));
      if (trial % 2 == 0) begin
        samples(40);
        drain();
      end
      read($urandom_range(200, 400), trial % 2 == 0);
    end
    phase = "reset after tap writes";
    write_offset = 0;
    write_share = 1;
    start_read(1'b1);
    samples(20);
    write_offset = -1;
    core_reset(2);
    samples(200);
    drain();
    $sformat(detail, "%0d resets inside reads, 4 between", mid_read_resets + 1);
    end_scenario(1'b1, detail);

    // 3: tap writes at every offset from a sample
    begin_scenario("3", "tap writes around samples");
    phase = "tap writes inside reads";
    foreach (write_age[k]) begin
      write_age[k] = 0;
      write_age_outside[k] = 0;
    end
    tap_bias = 1;
    write_share = 2;
    for (int gap = 0; gap < 4; gap++) begin
      for (int offset = 0; offset < 5; offset++) begin
        start_read((gap + offset) % 2 == 0);
        write_offset = offset;
        for (int n = 0; n < 200; n++) begin
          cycle(.sample(1'b1));
          idle(gap);
        end
        write_offset = -1;
        drain();
      end
    end
    for (int trial = 0; trial < 40; trial++) begin
      phase = "tap writes around a read's start and last sample";
      idle($urandom_range(0, 2));
      cycle(.write(1'b1));
      if (trial % 3 == 0) cycle(.write(1'b1));
      adapt_enable = trial % 2;
      cycle(.start(1'b1), .write(trial % 4 == 1));
      idle($urandom_range(0, 2));
      cycle(.write(trial % 4 == 2));
      samples($urandom_range(150, 250));
      write_offset = trial % 5;
      write_share = 1;
      cycle(.sample(1'b1));
      write_offset = -1;
      drain();
      phase = "tap writes outside reads";
      write_offset = trial % 5;
      for (int n = 0; n < 5; n++) begin
        cycle(.sample(1'b1));
        idle(trial % 3);
      end
      write_offset = -1;
      drain();
    end
    tap_bias = 0;
    covered = 1'b1;
    foreach (write_age[k]) begin
      if (write_age[k] == 0 || write_age_outside[k] == 0) covered = 1'b0;
    end
    $sformat(detail, "writes in the sample cycle, 1, 2, 3, later, one before: reads %0d %0d %0d %0d %0d %0d, outside %0d %0d %0d %0d %0d %0d",
             write_age[0], write_age[1], write_age[2], write_age[3], write_age[4], write_age[5],
             write_age_outside[0], write_age_outside[1], write_age_outside[2], write_age_outside[3],
             write_age_outside[4], write_age_outside[5]);
    end_scenario(covered, detail);

    // 4: read after a scan shift
    begin_scenario("4", "read after scan shift");
    stale_copies = 0;
    for (int trial = 0; trial < 12; trial++) begin
      phase = "read before a scan shift";
      if (trial % 4 == 0) begin
        read($urandom_range(150, 300), 1'b1);
      end
      phase = "scan shift and read after it";
      scan_shift($urandom_range(6, 40));
      idle($urandom_range(0, 5));
      adapt_enable = (trial % 3 != 2);
      cycle(.start(1'b1));
      count_stale_copies();
      idle($urandom_range(0, 2));
      samples($urandom_range(250, 400), (trial % 4 == 1) ? 2 : 0);
      drain();
    end
`ifdef NO_OPERAND_COPIES
    covered = 1'b1;
    detail = "12 shifts, taps deposited, no operand copies";
`else
    covered = stale_copies > 0;
    $sformat(detail, "12 shifts, %0d operand copies stale at the read's clear", stale_copies);
`endif
    end_scenario(covered, detail);

    // 5: long random run
    begin_scenario("5", "long random run");
    phase = "random reads";
    while (scenario_cycles < LONG_RUN_CYCLES) begin
      gap_mode = $urandom_range(0, 2);
      write_per_mille = ($urandom_range(0, 3) == 0) ? 20 : 2;
      clear_per_mille = ($urandom_range(0, 9) == 0) ? 2 : 0;
      reset_per_mille = ($urandom_range(0, 19) == 0) ? 1 : 0;
      write_offset = ($urandom_range(0, 4) == 0) ? $urandom_range(0, 4) : -1;
      write_share = 16;
      case ($urandom_range(0, 19))
        0:       scan_shift($urandom_range(4, 30));
        1:       core_reset($urandom_range(1, 6));
        default: ;
      endcase
      start_read($urandom_range(0, 2) != 0);
      samples($urandom_range(20, 3000), ($urandom_range(0, 9) == 0) ? $urandom_range(1, 4) : 0);
      reset_per_mille = 0;
      clear_per_mille = 0;
      write_offset = -1;
      drain();
      idle($urandom_range(0, 20));
      write_per_mille = 0;
    end
    end_scenario(1'b1, "");

    if (mismatches == 0 && failed_scenarios == 0) begin
      $display("PASS equalizer_compare: %0d cycles, 5 scenarios", cycle_count);
      $finish;
    end else begin
      $display("FAIL equalizer_compare: %0d mismatches, %0d scenarios failed", mismatches, failed_scenarios);
      $fatal(1);
    end
  end

endmodule
