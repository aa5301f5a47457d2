// Simulation model of the 256x64 SRAM macro
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];

  // Plant stuck bits named by +sram_fault
  // +sram_fault=PATH:WORD:BIT:LEVEL[,...] holds one bit of one word at LEVEL on every read, in each
  // instance whose path contains PATH. The simulators print a netlist's escaped instance names
  // without the backslash, and a flattened netlist doubles the prefix of each name it flattens
  // (u_u_accumulate for u_accumulate), so the path is compared with every u_u_ after a dot read
  // as u_. A PATH taken from the RTL then also matches the netlists.
  integer fault_word;
  integer fault_bit;
  reg     fault_level;
  string  fault_spec;
  string  fault_entry;
  string  fault_raw;
  string  fault_place;
  string  fault_part;
  int     fault_start;
  int     fault_colon;
  int     fault_values[3];

  initial begin
    fault_word = -1;
    fault_bit = 0;
    fault_level = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_spec)) begin
      fault_raw = $sformatf("%m");
      fault_place = "";
      for (int k = 0; k < fault_raw.len(); k++) begin
        if ((k == 0 || fault_raw[k - 1] == ".") && k + 4 <= fault_raw.len() && fault_raw.substr(k, k + 3) == "u_u_")
          k = k + 2;
        fault_place = {fault_place, fault_raw.substr(k, k)};
      end
      fault_spec = {fault_spec, ","};
      fault_start = 0;
      for (int i = 0; i < fault_spec.len(); i++) begin
        if (fault_spec[i] != ",")
          continue;
        fault_entry = fault_spec.substr(fault_start, i - 1);
        fault_start = i + 1;
        fault_colon = -1;
        for (int k = 0; k < fault_entry.len() && fault_colon < 0; k++)
          if (fault_entry[k] == ":")
            fault_colon = k;
        if (fault_colon <= 0 || $sscanf(fault_entry.substr(fault_colon + 1, fault_entry.len() - 1), "%d:%d:%d",
                                        fault_values[0], fault_values[1], fault_values[2]) != 3) begin
          $display("fakeram_256x64: cannot read +sram_fault entry %s", fault_entry);
          continue;
        end
        fault_part = fault_entry.substr(0, fault_colon - 1);
        for (int k = 0; k + fault_part.len() <= fault_place.len(); k++)
          if (fault_place.substr(k, k + fault_part.len() - 1) == fault_part) begin
            fault_word = fault_values[0];
            fault_bit = fault_values[1];
            fault_level = fault_values[2][0];
            $display("fakeram_256x64: %s word %0d bit %0d stuck at %0d", fault_place, fault_word, fault_bit, fault_level);
            break;
          end
      end
    end
  end

  // Read the old word, write the new one
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (addr_in == fault_word)
        rd_out[fault_bit] <= fault_level;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
