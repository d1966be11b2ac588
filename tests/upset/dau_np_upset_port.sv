// Upset port of one next-pointer copy: inverts one bit of the macro model's array when the bench asks.
`timescale 1ns/1ps

module dau_np_upset_port;

  int copy;
  string where;
  int address;
  int position;

  // IDENTITY
  // The copy is told from the instance name. The RTL gives u_np.u_np0 and the
  // flattened netlist of the mutants check \u_np.u_np0, so both end the same
  // way. Only the next-pointer store uses this macro type.
  function automatic bit ends_with(string text, string tail);
    if (text.len() < tail.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  initial begin
    where = $sformatf("%m");
    copy = -1;
    if (ends_with(where, "u_np0.u_upset")) begin
      copy = 0;
    end else if (ends_with(where, "u_np1.u_upset")) begin
      copy = 1;
    end
    batroun_dau_upset_tb.port_seen[(copy < 0) ? 2 : copy]++;
    $display("BENCH upset port %s serves copy %0d", where, copy);
  end

  // UPSET
  // The array of the kit's model is reached by its instance inside the macro.
  // The word is recorded in both copies, asked to invert a bit or not.
  always @(batroun_dau_upset_tb.upset_now) begin
    if (copy >= 0) begin
      address = batroun_dau_upset_tb.upset_address;
      position = batroun_dau_upset_tb.upset_bit[copy];
      batroun_dau_upset_tb.upset_before[copy] = i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      if (position >= 0) begin
        i_SRAM_2P_behavioral_bm_bist.mem_arr[address][position] = ~i_SRAM_2P_behavioral_bm_bist.mem_arr[address][position];
      end
      batroun_dau_upset_tb.upset_after[copy] = i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      batroun_dau_upset_tb.upset_served[copy]++;
    end
  end

endmodule

bind RM_IHPSG13_2P_256x16_c2_bm_bist dau_np_upset_port u_upset ();
