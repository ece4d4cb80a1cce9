// SHIFT AND COMPARE
// Bit n of a chain's pattern enters at the rising edge n and leaves its scan output after edge
// n + length - 1, inverted when the chain holds an odd number of inverting stages.
function automatic bit pattern_bit(int chain, int n);
  int unsigned state = 32'h9E37_79B9 * (chain + 1) + 32'h85EB_CA6B * n;
  state ^= state >> 15;
  state *= 32'h2C1B_3C6D;
  state ^= state >> 12;
  return state[7];
endfunction

int longest = 0;
int errors = 0;

initial begin
  foreach (CHAIN_LENGTH[chain]) if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
  for (int edge_index = 0; edge_index < longest + EXTRA_BITS; edge_index++) begin
    @(negedge clk);
    foreach (CHAIN_INPUT[chain]) begin
      automatic int first = edge_index - CHAIN_LENGTH[chain];
      if (first >= 0 && first < EXTRA_BITS) begin
        automatic bit expected = pattern_bit(chain, first) ^ CHAIN_INVERTS[chain];
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 10)
            $display("FAIL chain %0d after %0d shifts: scan_out %b, expected %b",
                     chain, edge_index, scan_out[chain], expected);
        end
      end
      scan_in[CHAIN_INPUT[chain]] = pattern_bit(chain, edge_index);
    end
  end
  if (errors) $error("%0d scan output bits wrong", errors);
  else begin
    foreach (CHAIN_LENGTH[chain])
      $display("PASS chain %0d: %0d flops, %0d bits shifted through", chain, CHAIN_LENGTH[chain], EXTRA_BITS);
  end
  $finish;
end
