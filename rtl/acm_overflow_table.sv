// Directory overflow table
module acm_overflow_table
  import acm_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            flush,

  // search
  input  logic [KEY_W-1:0]                search_key,
  output logic [ENTRIES-1:0]              search_hit,

  // entry contents
  output logic [ENTRIES-1:0][1:0]         entry_way,
  output logic [ENTRIES-1:0][CTX_W-1:0]   entry_set,
  output logic [ENTRIES-1:0][GEN_W-1:0]   entry_gen,
  output logic                            full,
  output logic [ENTRIES-1:0]              insert_slot,

  // insert into the first free entry
  input  logic                            insert,
  input  logic [KEY_W-1:0]                insert_key,
  input  logic [1:0]                      insert_way,
  input  logic [CTX_W-1:0]                insert_set,
  input  logic [GEN_W-1:0]                insert_gen,

  // remove the entry of a freed context
  input  logic                            remove,
  input  logic [1:0]                      remove_way,
  input  logic [CTX_W-1:0]                remove_set,
  output logic [ENTRIES-1:0]              remove_hit
);

  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0][KEY_W-1:0]  entry_key;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      search_hit[i] = entry_valid[i] & (entry_key[i] == search_key);
      remove_hit[i] = remove & entry_valid[i] & (entry_way[i] == remove_way) & (entry_set[i] == remove_set);
    end
  end

  // First free entry
  always_comb begin
    logic found;
    found = 1'b0;
    insert_slot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!found && !entry_valid[i]) begin
        found = 1'b1;
        insert_slot[i] = 1'b1;
      end
    end
    full = ~found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (insert & insert_slot[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (remove_hit[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert & insert_slot[i]) begin
        entry_key[i] <= insert_key;
        entry_way[i] <= insert_way;
        entry_set[i] <= insert_set;
        entry_gen[i] <= insert_gen;
      end
    end
  end

endmodule
