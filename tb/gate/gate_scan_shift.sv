`timescale 1ns / 1ps

module gate_scan_shift #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int TAIL = 256;
  localparam int MAX_REPORTS = 10;

  real period_ns;
  string chain_file;
  int chain_length [CHAINS];
  logic chain_inverted [CHAINS];
  int longest;
  logic [31:0] lfsr [CHAINS];
  logic driven [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int errors;
  logic expected;

  // chain table from the netlist trace: index, length, inversion
  function automatic void read_chains();
    int handle;
    int index;
    int length;
    int inverted;
    foreach (chain_length[i]) chain_length[i] = -1;
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $error("cannot open chain table %s", chain_file);
      errors++;
      return;
    end
    while ($fscanf(handle, "%d %d %d", index, length, inverted) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        chain_length[index] = length;
        chain_inverted[index] = inverted[0];
      end
    end
    $fclose(handle);
    foreach (chain_length[i]) begin
      if (chain_length[i] < 0) begin
        $error("chain %0d missing from %s", i, chain_file);
        errors++;
      end
    end
  endfunction

  // one 32-bit Galois LFSR a chain, each from its own seed
  function automatic logic next_bit(int chain);
    logic out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("chains=%s", chain_file)) chain_file = "chains.txt";
    errors = 0;
    read_chains();
    longest = 0;
    foreach (chain_length[i]) if (chain_length[i] > longest) longest = chain_length[i];
    foreach (lfsr[i]) lfsr[i] = 32'hace1_0001 + 32'(i) * 32'h9e37_79b9;

    clk = 1'b0;
    foreach (scan_in[i]) begin
      driven[i].push_back(next_bit(i));
      scan_in[i] = driven[i][0];
      compared[i] = 0;
      mismatches[i] = 0;
    end

    // scan_out is sampled and scan_in changes at each falling edge, half a period from the rising ones
    for (int edge_count = 1; edge_count <= longest + TAIL; edge_count++) begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      foreach (scan_out[i]) begin
        if (chain_length[i] >= 0 && edge_count >= chain_length[i]) begin
          expected = driven[i][edge_count - chain_length[i]] ^ chain_inverted[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (mismatches[i] <= MAX_REPORTS) begin
              $display("chain %0d edge %0d: scan_out %b, expected %b", i, edge_count, scan_out[i], expected);
            end
          end
        end
        driven[i].push_back(next_bit(i));
        scan_in[i] = driven[i][edge_count];
      end
    end

    foreach (chain_length[i]) begin
      $display("chain %2d: %5d flops, %s, %0d bits compared, %0d wrong", i, chain_length[i],
               chain_inverted[i] ? "inverted" : "true", compared[i], mismatches[i]);
      if (mismatches[i] != 0 || compared[i] < TAIL) errors++;
    end
    $display("FIGURE scan_shift_edges %0d", longest + TAIL);
    if (errors == 0) begin
      $display("GATE PASS");
    end else begin
      $error("%0d chains failed", errors);
      $display("GATE FAIL");
    end
    $finish(0);
  end

endmodule
