// ============================================================================
// patterns_tb.sv
// Applies scan patterns through the chains and compares
// ============================================================================

`timescale 1ns/1ps

module patterns_tb;
  import patterns_pkg::*;

  // The clock starts high, so every 5 ns cycle holds its rising edge at the
  // end. Inputs change at 0.5 ns and outputs are strobed at 4.5 ns.
  logic                  clk       = 1'b1;
  logic [INPUTS-1:0]     pins      = SHIFT_PINS;
  logic [CHAINS-1:0]     scan_in   = '0;
  logic [FAULT_BITS-1:0] fault_on  = '0;
  wire  [OUTPUTS-1:0]    measured;
  wire  [CHAINS-1:0]     scan_out;
  wire                   aclk_seen;

  always #2.5 clk = ~clk;

  `include "ports.svh"

  // --------------------------------------------------------------------------
  // Pattern data
  // --------------------------------------------------------------------------
  logic [CHAINS-1:0]  load_data     [LOADED*SHIFT];
  logic [CHAINS-1:0]  unload_value  [LOADED*SHIFT];
  logic [CHAINS-1:0]  unload_care   [LOADED*SHIFT];
  logic [INPUTS-1:0]  force_data    [CAPTURE_ROWS];
  logic [OUTPUTS-1:0] measure_value [CAPTURE_ROWS];
  logic [OUTPUTS-1:0] measure_care  [CAPTURE_ROWS];
  logic [31:0]        pattern_table [LOADED*3];
  logic [31:0]        job_table     [JOBS*3];

  longint cycles;
  longint compares;
  longint hard;
  longint unknown;
  longint aclk_misses;
  int     job_hard;
  int     job_unknown;
  int     reported;
  int     failed_patterns;
  bit     quiet;
  int     mismatch_file;

  function automatic void record(int pattern, string where, logic expected, logic seen);
    if (seen === 1'b0 || seen === 1'b1) begin
      hard++;
      job_hard++;
    end else begin
      unknown++;
      job_unknown++;
    end
    if (quiet) begin
      return;
    end
    if (reported < REPORT_LIMIT) begin
      $display("MISMATCH pattern %0d %s expected %b seen %b", pattern, where, expected, seen);
    end
    $fdisplay(mismatch_file, "pattern %0d %s expected %b seen %b", pattern, where, expected, seen);
    reported++;
  endfunction

  // A word for an SRAM, unknown or drawn at random
  function automatic logic [127:0] memory_word();
    if (RANDOM_WORDS) begin
      return {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    return 'x;
  endfunction

  function automatic void check_aclk(int cycle);
    if (aclk_seen !== clk) begin
      aclk_misses++;
      if (aclk_misses <= REPORT_LIMIT) begin
        $display("ACLK pattern 0 shift cycle %0d at %0.1f ns: aclk_out %b, clk %b", cycle, $realtime, aclk_seen, clk);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift and capture
  // --------------------------------------------------------------------------
  // Shift one load (a pattern, or zeros where loading is -1) and compare
  // scan_out against the unload of another (none where unloading is -1).
  task automatic shift(int loading, int unloading, bit stop_when_caught);
    bit check;
    int loaded_number;
    int unloaded_number;
    loaded_number   = loading < 0 ? -1 : int'(pattern_table[3*loading]);
    unloaded_number = unloading < 0 ? -1 : int'(pattern_table[3*unloading]);
    check = !quiet && (loaded_number == 0 || unloaded_number == 0);
    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      #0.5;
      pins    = SHIFT_PINS;
      scan_in = loading < 0 ? '0 : load_data[loading*SHIFT + cycle];
      #1.5;
      if (check) begin
        check_aclk(cycle);
      end
      #2.5;
      if (check) begin
        check_aclk(cycle);
      end
      if (unloading >= 0) begin
        logic [CHAINS-1:0] expected;
        logic [CHAINS-1:0] care;
        logic [CHAINS-1:0] seen;
        expected = unload_value[unloading*SHIFT + cycle];
        care     = unload_care[unloading*SHIFT + cycle];
        seen     = scan_out;
        compares += $countones(care);
        if ((care & (seen ^ expected)) !== '0) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (care[chain] && seen[chain] !== expected[chain]) begin
              record(unloaded_number, $sformatf("chain %0d shift %0d", chain, cycle), expected[chain], seen[chain]);
            end
          end
        end
      end
      #0.5;
      cycles++;
      if (stop_when_caught && job_hard > 0) begin
        break;
      end
    end
  endtask

  // scan_in is unknown in capture cycles, since the format drives it only in
  // shift cycles.
  task automatic capture(int pattern);
    int number;
    int first;
    number = int'(pattern_table[3*pattern]);
    first  = int'(pattern_table[3*pattern + 2]);
    for (int index = 0; index < int'(pattern_table[3*pattern + 1]); index++) begin
      logic [OUTPUTS-1:0] expected;
      logic [OUTPUTS-1:0] care;
      logic [OUTPUTS-1:0] seen;
      #0.5;
      pins    = force_data[first + index];
      scan_in = 'x;
      #4.0;
      expected = measure_value[first + index];
      care     = measure_care[first + index];
      seen     = measured;
      compares += $countones(care);
      if ((care & (seen ^ expected)) !== '0) begin
        for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
          if (care[bit_index] && seen[bit_index] !== expected[bit_index]) begin
            record(number, $sformatf("port %s capture %0d", OUTPUT_NAME[bit_index], index), expected[bit_index],
                   seen[bit_index]);
          end
        end
      end
      #0.5;
      cycles++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------
  initial begin
    $readmemh({DATA_DIR, "/load.hex"}, load_data);
    $readmemh({DATA_DIR, "/unload_value.hex"}, unload_value);
    $readmemh({DATA_DIR, "/unload_care.hex"}, unload_care);
    $readmemh({DATA_DIR, "/force.hex"}, force_data);
    $readmemh({DATA_DIR, "/measure_value.hex"}, measure_value);
    $readmemh({DATA_DIR, "/measure_care.hex"}, measure_care);
    $readmemh({DATA_DIR, "/patterns.hex"}, pattern_table);
    $readmemh({DATA_DIR, "/jobs.hex"}, job_table);
    mismatch_file = $fopen({DATA_DIR, "/mismatches.txt"}, "w");
    cycles          = 0;
    compares        = 0;
    hard            = 0;
    unknown         = 0;
    aclk_misses     = 0;
    reported        = 0;
    failed_patterns = 0;
    set_memories();
    $display("START");
    $fflush();

    // Each isolated job starts from unknown SRAM words, loads its pattern
    // afresh and captures it, with its fault switched on throughout. The
    // unload shifts in the load of the pattern that follows in the file, as
    // on the tester, since a fault of the shift path can show only with it.
    if (ISOLATED) begin
      for (int job = 0; job < JOBS; job++) begin
        int pattern;
        int fault;
        int next;
        pattern  = int'(job_table[3*job]);
        fault    = int'(job_table[3*job + 1]);
        next     = int'(job_table[3*job + 2]);
        fault_on = '0;
        if (fault > 0) begin
          fault_on[fault-1] = 1'b1;
        end
        quiet       = fault > 0;
        set_memories();
        job_hard    = 0;
        job_unknown = 0;
        shift(pattern, -1, 1'b0);
        capture(pattern);
        shift(next, pattern, fault > 0);
        $display("JOB %0d fault %0d pattern %0d hard %0d unknown %0d", job, fault,
                 pattern_table[3*pattern], job_hard, job_unknown);
        $fflush();
      end
      fault_on = '0;
      quiet    = 1'b0;

    // Each mutant runs the patterns in order from unknown SRAM words and
    // stops after the first pattern with a known mismatch. Patterns before
    // it that show only unknown values are counted.
    end else if (MUTANTS) begin
      quiet = 1'b1;
      for (int mutant = 1; mutant <= FAULT_BITS; mutant++) begin
        int previous;
        int caught_in;
        int unknown_patterns;
        int first_unknown;
        fault_on           = '0;
        fault_on[mutant-1] = 1'b1;
        previous           = -1;
        caught_in          = -1;
        unknown_patterns   = 0;
        first_unknown      = -1;
        job_hard           = 0;
        job_unknown        = 0;
        set_memories();
        for (int pattern = 0; pattern <= LOADED && caught_in < 0; pattern++) begin
          shift(pattern < LOADED ? pattern : -1, previous, 1'b0);
          if (previous >= 0 && job_hard > 0) begin
            caught_in = previous;
          end else begin
            if (previous >= 0 && job_unknown > 0) begin
              unknown_patterns++;
              if (first_unknown < 0) begin
                first_unknown = int'(pattern_table[3*previous]);
              end
            end
            job_hard    = 0;
            job_unknown = 0;
            if (pattern < LOADED) begin
              capture(pattern);
            end
            previous = pattern;
          end
        end
        if (caught_in >= 0) begin
          $display("MUTANT %0d caught pattern %0d hard %0d unknown %0d unknown_only %0d first_unknown %0d", mutant,
                   pattern_table[3*caught_in], job_hard, job_unknown, unknown_patterns, first_unknown);
        end else begin
          $display("MUTANT %0d survived pattern -1 hard 0 unknown 0 unknown_only %0d first_unknown %0d", mutant,
                   unknown_patterns, first_unknown);
        end
        $fflush();
      end
      fault_on = '0;
      quiet    = 1'b0;
    end else begin
      int previous;
      previous = -1;
      quiet    = 1'b0;
      for (int job = 0; job < JOBS; job++) begin
        int pattern;
        pattern = int'(job_table[3*job]);
        shift(pattern, previous, 1'b0);
        if (previous >= 0 && job_hard + job_unknown > 0) begin
          failed_patterns++;
          $display("PATTERN %0d hard %0d unknown %0d", pattern_table[3*previous], job_hard, job_unknown);
        end
        job_hard    = 0;
        job_unknown = 0;
        capture(pattern);
        previous = pattern;
      end
      shift(-1, previous, 1'b0);
      if (job_hard + job_unknown > 0) begin
        failed_patterns++;
        $display("PATTERN %0d hard %0d unknown %0d", pattern_table[3*previous], job_hard, job_unknown);
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    $fclose(mismatch_file);
    $display("SUMMARY cycles %0d compares %0d mismatches %0d known %0d unknown %0d patterns_failing %0d aclk_misses %0d",
             cycles, compares, hard + unknown, hard, unknown, failed_patterns, aclk_misses);
    if (ISOLATED || MUTANTS) begin
      $display("DONE");
    end else if (hard + unknown + aclk_misses > 0) begin
      $error("FAIL: %0d mismatches, %0d aclk_out misses", hard + unknown, aclk_misses);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
