// Exhaustive check of rce_rice_state against the codeword rules
module rce_rice_state_tb;

  logic [14:0] q;
  logic [3:0]  k;
  logic [5:0]  len;
  logic        escape;
  logic [3:0]  ones;
  logic [3:0]  k_next;
  logic [31:0] code;
  logic        sign_used;

  rce_rice_state dut (.*);

  // reference codeword, built one bit at a time with a zero for the sign
  logic [63:0] ref_code;
  int          ref_len;
  logic        ref_escape;
  int          ref_ones;
  int          ref_k;
  logic        ref_sign;

  function automatic void put(input logic bit_value);
    ref_code = (ref_code << 1) | 64'(bit_value);
    ref_len  = ref_len + 1;
  endfunction

  function automatic void reference(input int qv, input int kv);
    int u;
    ref_code   = '0;
    ref_len    = 0;
    ref_escape = 1'b0;
    ref_sign   = 1'b0;
    ref_k      = kv;
    u          = qv >> kv;
    if (u <= 10) begin
      for (int i = 0; i < u; i++) put(1'b1);
      put(1'b0);
      for (int i = kv - 1; i >= 0; i--) put(qv[i]);
      ref_ones = u;
    end else begin
      for (int i = 0; i < 11; i++) put(1'b1);
      for (int i = 14; i >= 0; i--) put(qv[i]);
      ref_ones   = 11;
      ref_escape = 1'b1;
    end
    if (qv != 0) begin
      put(1'b0);
      ref_sign = 1'b1;
    end
    if (u >= 2) ref_k = (kv + 1 > 14) ? 14 : kv + 1;
    else if (kv >= 1 && qv < (1 << (kv - 1))) ref_k = kv - 1;
  endfunction

  // true when the outputs match the reference
  function automatic logic agrees(input int qv, input int kv);
    reference(qv, kv);
    agrees = len == 6'(ref_len) && code == ref_code[31:0] && escape == ref_escape
          && k_next == 4'(ref_k) && sign_used == ref_sign && ones == 4'(ref_ones)
          && ref_len <= 32;
    if (!agrees) begin
      $display("MISMATCH q=%0d k=%0d: len %0d/%0d code %h/%h esc %0b/%0b ones %0d/%0d k %0d/%0d sign %0b/%0b",
               qv, kv, len, ref_len, code, ref_code[31:0], escape, ref_escape,
               ones, ref_ones, k_next, ref_k, sign_used, ref_sign);
    end
  endfunction

  int errors;
  int checked;
  int longest;

  // every q and k
  initial begin
    errors  = 0;
    checked = 0;
    longest = 0;
    for (int kv = 0; kv <= 14; kv++) begin
      for (int qv = 0; qv < 32768; qv++) begin
        q = 15'(qv);
        k = 4'(kv);
        #1;
        checked = checked + 1;
        if (!agrees(qv, kv)) errors = errors + 1;
        if (int'(len) > longest) longest = int'(len);
        if (errors > 20) $fatal(1, "rce_rice_state_tb: too many mismatches");
      end
    end
    $finish;
  end

  // The summary is printed here because one simulator lost the counters when
  // they were printed after the loop above.
  final begin
    $display("rce_rice_state_tb: %0d cases, %0d mismatches, longest codeword %0d bits", checked, errors, longest);
    if (errors != 0 || checked == 0 || longest > 27) $error("rce_rice_state_tb FAILED");
    else $display("rce_rice_state_tb PASSED");
  end

endmodule
