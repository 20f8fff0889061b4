// Glenelg-SPMM scan shift bench
`timescale 1ns / 1ps

module spmm_scan_tb;

  // Chains, the longest run and the pattern table size come from the driver
  parameter int Chains = 4;
  parameter int MaxCycles = 8192;
  parameter int TableBits = 16;

  localparam real HalfPeriodNs = 5.0;
  localparam real SampleNs = 4.0;
  localparam int WindowBits = 64;
  localparam int TableSize = 1 << TableBits;

  reg clock = 1'b0;
  reg reset_asserted;
  reg scan_enable;
  reg [Chains-1:0] scan_in;
  wire [Chains-1:0] scan_out;

  `include "spmm_scan_dut.svh"

  always #(HalfPeriodNs) clock = !clock;

  // Pattern table: every 64-bit window that entered a chain, by its last cycle
  // A window of the 64-bit LFSR stream is its state, so it never repeats
  // within a run and names exactly one scan_in and one cycle.
  reg [63:0] table_key [0:TableSize-1];
  reg [31:0] table_value [0:TableSize-1];

  function automatic int slot_of(input [63:0] key);
    reg [63:0] mixed;
    mixed = key ^ (key >> 29) ^ (key >> 47);
    slot_of = int'(mixed[TableBits-1:0]);
  endfunction

  task automatic table_insert(input [63:0] key, input int chain, input int cycle);
    int slot;
    slot = slot_of(key);
    while (table_value[slot] != 0) begin
      if (table_key[slot] == key) begin
        $display("SCAN ERROR pattern window repeats at scan_in[%0d] cycle %0d", chain, cycle);
        $finish;
      end
      slot = (slot + 1) % TableSize;
    end
    table_key[slot] = key;
    table_value[slot] = {1'b1, 4'(chain), 27'(cycle)};
  endtask

  function automatic reg [31:0] table_find(input [63:0] key);
    int slot;
    slot = slot_of(key);
    table_find = 0;
    while (table_value[slot] != 0 && table_find == 0) begin
      if (table_key[slot] == key) table_find = table_value[slot];
      slot = (slot + 1) % TableSize;
    end
  endfunction

  // Input history, one bit per chain and cycle
  reg history [0:Chains*MaxCycles-1];

  // Chain state
  reg [63:0] lfsr [0:Chains-1];
  reg [63:0] out_window [0:Chains-1];
  int known_run [0:Chains-1];
  reg locked [0:Chains-1];
  int source [0:Chains-1];
  int length [0:Chains-1];
  reg polarity [0:Chains-1];
  int checked [0:Chains-1];
  int mismatches [0:Chains-1];
  int first_mismatch [0:Chains-1];
  int unknown_after [0:Chains-1];
  int unknown_total [0:Chains-1];
  int last_unknown [0:Chains-1];

  int cycles;
  int check_bits;
  int scan_flops;
  int unplaced;
  int cycle;
  int done_count;
  int progress_step;
  reg [31:0] found;
  reg expected;
  reg observed;
  reg new_bit;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = MaxCycles;
    if (cycles > MaxCycles) cycles = MaxCycles;
    if (!$value$plusargs("check_bits=%d", check_bits)) check_bits = 512;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) scan_flops = MaxCycles;
    reset_asserted = $test$plusargs("reset_asserted");
    progress_step = 1000;

    // Hold shift mode from the start, so every clock gate passes the clock
    scan_enable = 1'b1;
    scan_in = '0;
    for (int slot = 0; slot < TableSize; slot++) table_value[slot] = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr[chain] = 64'h9e37_79b9_7f4a_7c15 * (chain + 1) ^ 64'h0123_4567_89ab_cdef;
      out_window[chain] = '0;
      known_run[chain] = 0;
      locked[chain] = 1'b0;
      source[chain] = -1;
      length[chain] = -1;
      polarity[chain] = 1'b0;
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      unknown_after[chain] = 0;
      unknown_total[chain] = 0;
      last_unknown[chain] = -1;
    end
    $display("SCAN START chains=%0d scan_flops=%0d check_bits=%0d resets=%0s", Chains, scan_flops, check_bits,
             reset_asserted ? "asserted" : "released");
    $fflush();

    done_count = 0;
    for (cycle = 0; cycle < cycles && done_count < Chains; cycle++) begin

      // Drive the next bit of each chain's stream at the falling edge
      @(negedge clock);
      for (int chain = 0; chain < Chains; chain++) begin
        new_bit = lfsr[chain][63] ^ lfsr[chain][62] ^ lfsr[chain][60] ^ lfsr[chain][59];
        lfsr[chain] = {lfsr[chain][62:0], new_bit};
        scan_in[chain] = new_bit;
        history[chain * MaxCycles + cycle] = new_bit;
        if (cycle >= WindowBits - 1) table_insert(lfsr[chain], chain, cycle);
      end

      // Sample each scan_out just before the rising edge
      #(SampleNs);
      done_count = 0;
      for (int chain = 0; chain < Chains; chain++) begin
        observed = scan_out[chain];
        out_window[chain] = {out_window[chain][62:0], observed};
        if (observed !== 1'b0 && observed !== 1'b1) begin
          unknown_total[chain]++;
          last_unknown[chain] = cycle;
          known_run[chain] = 0;
        end else begin
          known_run[chain]++;
        end

        if (locked[chain]) begin
          expected = history[source[chain] * MaxCycles + cycle - length[chain]] ^ polarity[chain];
          if (observed !== expected) begin
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
            if (observed !== 1'b0 && observed !== 1'b1) unknown_after[chain]++;
          end
          checked[chain]++;
        end else if (known_run[chain] >= WindowBits) begin
          found = table_find(out_window[chain]);
          polarity[chain] = 1'b0;
          if (found == 0) begin
            found = table_find(~out_window[chain]);
            polarity[chain] = 1'b1;
          end
          if (found != 0) begin
            locked[chain] = 1'b1;
            source[chain] = int'(found[30:27]);
            length[chain] = cycle - int'(found[26:0]);
            checked[chain] = WindowBits;
            $display("SCAN ARRIVAL scan_out[%0d] at cycle %0d: scan_in[%0d], %0d cycles, %0s", chain, cycle,
                     source[chain], length[chain], polarity[chain] ? "inverted" : "true");
            $fflush();
          end
        end
      end

      // Stop when every chain has been checked or can no longer arrive
      // A chain that has not arrived holds at most the scan flops that the
      // arrived chains do not, and any longer chain fails the count anyway.
      unplaced = scan_flops;
      for (int chain = 0; chain < Chains; chain++) begin
        if (locked[chain]) unplaced -= length[chain];
      end
      for (int chain = 0; chain < Chains; chain++) begin
        if (locked[chain] ? checked[chain] >= check_bits : cycle >= unplaced + WindowBits + 16) done_count++;
      end

      if (cycle % progress_step == progress_step - 1) begin
        $display("SCAN PROGRESS cycle %0d, %0d of %0d chains finished", cycle + 1, done_count, Chains);
        $fflush();
      end
    end

    // One line a chain for the driver
    for (int chain = 0; chain < Chains; chain++) begin
      $display("SCAN CHAIN out=%0d in=%0d length=%0d polarity=%0d checked=%0d mismatches=%0d first_mismatch=%0d unknown_after=%0d unknown_total=%0d last_unknown=%0d",
               chain, source[chain], length[chain], polarity[chain], checked[chain], mismatches[chain],
               first_mismatch[chain], unknown_after[chain], unknown_total[chain], last_unknown[chain]);
    end
    $display("SCAN END cycles=%0d", cycle);
    $finish;
  end

endmodule
