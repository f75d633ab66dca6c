// Prefetched enable-map words and bin-table words of one map macro, beside its slice.
module pbc_map_column
  import pbc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // COMMAND WRITE AT DEPTH 0
  input  logic write_select,                   // a command writes this column's macro
  input  logic [31:0] write_data,

  // PREFETCH SLOTS
  input  logic [QUEUE_SLOTS-1:0] slot_issue,   // a read for the slot goes out now
  input  logic [QUEUE_SLOTS-1:0] slot_arrival, // read data for the slot arrives now
  input  logic [QUEUE_SLOTS-1:0] slot_hit,     // a write now matches the slot's word
  input  logic issue_hit,                      // a write now matches the word being read
  input  logic [31:0] map_read_data,

  // TILE MASK AT DEPTH 0
  input  logic [QUEUE_SLOTS-1:0] head,
  input  logic head_enabled,
  input  logic accept_tile,
  output logic [31:0] tile_mask,

  // WORD 0 OF THE ACTIVE PAGE
  input  logic map_valid,
  input  logic first_capture,                  // a tile takes word 0 of the active page now
  input  logic first_use,                      // a tile passes a boundary without pix_sof in a swap
  input  logic first_hit,                      // a write now matches word 0 of the active page

  // BIN-TABLE WORDS
  input  logic group_start,
  input  logic bin_arrival,
  input  logic current_hit,
  input  logic next_hit,
  input  logic [2:0] bin_hit,                  // a write matches the read arriving now, or one sent one or two cycles ago
  input  logic [31:0] bin_read_data,
  input  logic [1:0] entry_byte,
  input  logic entry_from_next,
  output logic [6:0] entry,
  output logic [6:0] first_entry,

  // COMMAND READ AT DEPTH 3
  input  logic read_select,
  input  logic [31:0] read_chain_in,
  output logic [31:0] read_chain_out
);

  // PREFETCH SLOTS
  // A write that meets a read in flight lands in the slot at once and marks it, so that
  // the older read data is dropped when it arrives.
  logic [31:0] slot_word [QUEUE_SLOTS];
  logic [QUEUE_SLOTS-1:0] overwritten;
  logic [QUEUE_SLOTS-1:0] write_hit;

  always_comb begin
    for (int j = 0; j < QUEUE_SLOTS; j++) begin
      write_hit[j] = write_select && (slot_issue[j] ? issue_hit : slot_hit[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE_SLOTS; j++) begin
      if (slot_issue[j]) begin
        overwritten[j] <= write_hit[j];
      end else if (write_hit[j] && !slot_arrival[j]) begin
        overwritten[j] <= 1'b1;
      end
    end
  end

  // A slot's word takes a write that hits it, or else its read data if no write got there first
  for (genvar j = 0; j < QUEUE_SLOTS; j++) begin : g_slot
    logic load;
    logic slot_clock;
    logic [31:0] word;

    assign load = write_hit[j] || (slot_arrival[j] && !overwritten[j] && !slot_issue[j]);

    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word <= write_hit[j] ? write_data : map_read_data;
    end

    assign slot_word[j] = word;
  end

  // TILE MASK
  logic [31:0] head_word;
  logic head_hit;

  always_comb begin
    head_word = '0;
    for (int j = 0; j < QUEUE_SLOTS; j++) begin
      if (head[j]) begin
        head_word = head_word | slot_word[j];
      end
    end
  end

  // The head is never the slot being read when a tile takes it
  assign head_hit = write_select && |(head & slot_hit);

  // The head's word with a write of this cycle applied
  logic [31:0] head_current;

  assign head_current = head_hit ? write_data : head_word;

  logic [31:0] first_word;             // word 0 of the active page

  always_ff @(posedge clk) begin
    if (accept_tile) begin
      if (first_use) begin
        if (!map_valid) begin
          tile_mask <= '1;
        end else if (write_select && first_hit) begin
          tile_mask <= write_data;
        end else begin
          tile_mask <= first_word;
        end
      end else if (!head_enabled) begin
        tile_mask <= '1;
      end else begin
        tile_mask <= head_current;
      end
    end
  end

  // BIN-TABLE WORDS
  // The current word holds this macro's four entries of the last accepted tile's group of 16,
  // the next word those of the group after it. Bit 7 of each entry is reserved and not kept.
  typedef logic [3:0][6:0] entries_t;

  function automatic entries_t entries_of(input logic [31:0] word);
    entries_t result;
    for (int b = 0; b < 4; b++) begin
      result[b] = word[8*b +: 7];
    end
    return result;
  endfunction

  entries_t current_word;
  entries_t next_word;
  entries_t write_entries;
  entries_t missed_entries;
  logic [2:1] missed_hit;
  entries_t arriving_word;

  assign write_entries = entries_of(write_data);

  // A read misses the writes of the two cycles after it. The last write that matches a read still
  // in flight is kept, with a flag for each read whose word it matches. A read and a write never
  // share a cycle of port 0, so a write kept for a later read never hides one that an earlier
  // read still needs, and one register serves every read.
  always_ff @(posedge clk) begin
    if (write_select && (bin_hit[1] || bin_hit[2])) begin
      missed_hit <= bin_hit[2:1];
    end else begin
      missed_hit <= {missed_hit[1], 1'b0};
    end
  end

  // The entry words change at a group start, a bin-table arrival or a matching write
  logic entry_clock;

  pbc_clock_gate u_entry_gate (
    .clk(clk),
    .enable(group_start | first_capture | bin_arrival
            | (write_select & (current_hit | next_hit | bin_hit[1] | bin_hit[2] | first_hit))),
    .test_enable(scan_en),
    .gated_clock(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (write_select && (bin_hit[1] || bin_hit[2])) begin
      missed_entries <= write_entries;
    end
  end

  always_comb begin
    if (bin_hit[0] && write_select) begin
      arriving_word = write_entries;
    end else if (missed_hit[2]) begin
      arriving_word = missed_entries;
    end else begin
      arriving_word = entries_of(bin_read_data);
    end
  end

  always_ff @(posedge entry_clock) begin
    if (group_start) begin
      current_word <= (next_hit && write_select) ? write_entries : next_word;
    end else if (current_hit && write_select) begin
      current_word <= write_entries;
    end

    if (bin_arrival) begin
      next_word <= arriving_word;
    end else if (next_hit && write_select) begin
      next_word <= write_entries;
    end
  end

  // WORD 0 OF THE ACTIVE PAGE
  // The entry gate opens for a tile 0 and for a write of word 0 as well.
  always_ff @(posedge entry_clock) begin
    if (first_capture) begin
      first_word <= head_current;
    end else if (write_select && first_hit) begin
      first_word <= write_data;
    end
  end

  // The centre picks one column's entry and applies a write of this cycle to it
  assign entry = entry_from_next ? next_word[0] : current_word[entry_byte];
  assign first_entry = next_word[0];

  // COMMAND READ
  assign read_chain_out = read_chain_in | (read_select ? bin_read_data : '0);

endmodule
