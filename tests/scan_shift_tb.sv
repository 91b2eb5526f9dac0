// Scan shift testbench

`timescale 1ps/1ps

module scan_shift_tb;

  `include "scan_shift_config.svh"

  // Every chain is compared over at least WINDOW random bits once it has filled, and a chain up to SLACK flops
  // longer than its reported length can still be measured.
  localparam int PERIOD = 10000;
  localparam int WINDOW = 256;
  localparam int SLACK = 64;
  localparam int CYCLES = LONGEST + SLACK + WINDOW;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  int failures = 0;
  int length;
  int errors;
  int measured_lag;
  logic measured_polarity;
  string expected_note;
  string measured_note;
  string verdict;

  // Count the bits that differ from the input shifted by lag and inverted by polarity
  task automatic compare(input int chain, input int lag, input logic polarity, output int count);
    logic [CYCLES-1:0] difference;
    difference = (seen[chain] ^ (sent[chain] << lag) ^ {CYCLES{polarity}}) & ({CYCLES{1'b1}} << lag);
    count = 0;
    for (int bit_index = 0; bit_index < CYCLES; bit_index++)
      if (difference[bit_index] !== 1'b0)
        count++;
  endtask

  // Find the lag and polarity at which the output repeats the input, or -1
  task automatic measure(input int chain, output int lag, output logic polarity);
    logic [CYCLES-1:0] mask;
    logic [CYCLES-1:0] difference;
    for (lag = 0; lag <= CYCLES - WINDOW; lag++) begin
      mask = {CYCLES{1'b1}} << lag;
      difference = (seen[chain] ^ (sent[chain] << lag)) & mask;
      polarity = difference === mask;
      if (polarity || difference === '0)
        return;
    end
    lag = -1;
  endtask

  initial begin
    $display("scan_shift: %0d chains, longest %0d, %0d cycles", CHAINS, LONGEST, CYCLES);

    // Enter shift with both clocks low
    set_scan(1'b1);
    set_clocks(1'b0);
    set_resets(1'b0);
    scan_in = '0;
    randomize_inputs();
    #(PERIOD);

    // Shift random bits into every chain, the resets asserted for the first half and released for the second
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      set_resets(cycle >= CYCLES / 2);
      randomize_inputs();
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom_range(1));
        sent[chain][cycle] = scan_in[chain];
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      set_clocks(1'b1);
      #(PERIOD / 2);
      set_clocks(1'b0);
      if ((cycle + 1) % 256 == 0)
        $display("scan_shift: cycle %0d of %0d", cycle + 1, CYCLES);
    end

    // Compare each output with its input delayed by the chain's length, and measure the delay
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = int'(LENGTHS[16 * chain +: 16]);
      compare(chain, length, INVERTED[chain], errors);
      measure(chain, measured_lag, measured_polarity);
      expected_note = "direct";
      if (INVERTED[chain])
        expected_note = "inverted";
      measured_note = "none";
      if (measured_lag >= 0 && measured_polarity)
        measured_note = $sformatf("%4d inverted", measured_lag);
      else if (measured_lag >= 0)
        measured_note = $sformatf("%4d direct", measured_lag);
      verdict = "ok";
      if (errors != 0 || measured_lag != length || measured_polarity !== INVERTED[chain]) begin
        verdict = "FAIL";
        failures++;
      end
      $display("scan_shift: chain %2d expected %4d %s, measured %s, %0d of %0d bits wrong, %s", chain, length,
               expected_note, measured_note, errors, CYCLES - length, verdict);
    end

    if (failures != 0)
      $display("scan_shift: FAIL (%0d of %0d chains)", failures, CHAINS);
    else
      $display("scan_shift: PASS");
    $finish;
  end

endmodule
