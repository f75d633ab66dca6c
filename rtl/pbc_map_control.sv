// Enable-map prefetch, bin-table words and map pages, with the words in one column per slice.
module pbc_map_control
  import pbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ACCEPTANCE
  input  logic accept_tile,
  input  logic pix_sof,
  input  logic [3:0] entry_position,

  // BIN-TABLE READ OF THE TILE AT DEPTH 0
  input  logic bin_read,
  input  logic [6:0] bin_read_word,

  // COMMAND AT DEPTH 0
  input  logic bin_table_valid_next,
  input  logic command_request,
  input  logic command_write,
  input  logic [3:0] command_select,
  input  logic [7:0] command_address,
  input  logic [31:0] command_data,

  input  logic build_end,
  input  logic bist_hold,
  input  logic bist_clear,

  // M PORT 1
  output logic map_read,
  output logic [7:0] map_read_address,
  input  logic [127:0] map_read_data,
  input  logic map_read_valid,

  // M PORT 0
  output logic map_port0_request,
  output logic map_port0_write,
  output logic [3:0] map_port0_select,
  output logic [7:0] map_port0_address,
  output logic [31:0] map_port0_data,
  input  logic [127:0] map_port0_read_data,
  output logic startup_read,

  // COMMAND READ OF AN M MACRO AT DEPTH 3
  input  logic [3:0] command_read_select,
  output logic [31:0] command_read_word,

  // TO INGRESS
  output logic word_ready_next,
  output logic bin_ready_next,
  output entry_t next_entry,
  output entry_t sof_entry,
  output logic fetch_idle,

  // PAGES
  output logic map_valid,
  output logic active_page,
  output logic swap_pending,

  // TILE MASK AT DEPTH 0
  output logic [127:0] tile_mask
);

  // WRITES TO THE M MACROS
  // The word data stays in the columns, and the centre compares the addresses.
  logic current_valid;
  logic [3:0] write_select;

  assign current_valid = command_request && command_write;
  assign write_select = current_valid ? command_select : '0;

  // PAGES
  logic swap;

  assign swap = accept_tile && pix_sof && swap_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      active_page <= 1'b0;
      swap_pending <= 1'b0;
    end else if (bist_clear) begin
      map_valid <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (swap) begin
        active_page <= ~active_page;
        map_valid <= 1'b1;
      end
      if (build_end) begin
        swap_pending <= 1'b1;
      end else if (swap) begin
        swap_pending <= 1'b0;
      end
    end
  end

  // PREFETCH QUEUE
  // Positions count tiles as the readout would send them, with bit 11 telling
  // subframes apart. The slots form a ring that follows the positions.
  logic [QUEUE_SLOTS-1:0] slot_valid;
  logic [QUEUE_SLOTS-1:0] slot_enabled;      // word of a valid map
  logic [QUEUE_SLOTS-1:0] slot_wrap;
  logic [6:0] slot_address [QUEUE_SLOTS];    // taken when the read goes out
  logic [11:0] head_position;
  logic [11:0] issue_position;
  logic current_wrap;                  // bit 11 of the last accepted tile

  typedef struct packed {
    logic [2:0] slot;
    logic enabled;
    logic wrap;
  } fetch_t;

  logic [2:0] fetch_valid;             // wrapper register, macro, data flop
  fetch_t fetch [3];

  logic [2:0] head_slot;
  logic [2:0] issue_slot;
  logic [2:0] following_slot;
  logic [2:0] boundary_slot;
  logic at_boundary;
  logic flush;
  logic wrap_after;
  logic [11:0] occupancy;
  logic issue_next_subframe;
  logic issue_page;
  logic issue_enabled;
  logic [11:0] issue_advanced;
  logic arrival;
  logic [6:0] issue_address;

  // Slot a number of positions after a given one
  function automatic logic [2:0] slot_after(input logic [2:0] slot, input logic [3:0] count);
    logic [3:0] sum;
    sum = 4'(slot) + count;
    return sum >= 4'(QUEUE_SLOTS) ? 3'(sum - 4'(QUEUE_SLOTS)) : 3'(sum);
  endfunction

  assign following_slot = slot_after(head_slot, 4'd1);
  assign at_boundary = head_position[10:0] == '0;

  // A pix_sof away from the predicted boundary restarts the counters, and a boundary
  // passed without pix_sof keeps the old page: either way the queue is refetched.
  assign flush = accept_tile && (pix_sof ? !at_boundary : at_boundary && swap_pending);
  assign wrap_after = flush ? 1'b0 : accept_tile ? head_position[11] : current_wrap;

  // While a swap is pending, the words of the next subframe come from the new page. A tile that
  // passes the boundary without pix_sof takes the active page's word 0, which each column keeps
  // from the last tile 0 that took it and from writes.
  logic first_capture;
  logic first_use;
  logic first_hit;

  assign first_capture = accept_tile && head_position[5:0] == 6'd0 && !flush;
  assign first_use = accept_tile && !pix_sof && at_boundary && swap_pending;
  assign first_hit = current_valid && command_address == {1'b0, active_page, 6'd0};

  // Words of the next subframe fetched from the old page are dropped when the swap becomes pending
  logic [1:0] killed;

  assign killed[0] = flush || (build_end && wrap_after);
  assign killed[1] = flush || (build_end && !wrap_after);

  assign occupancy = issue_position - head_position;
  assign issue_next_subframe = issue_position[11] != current_wrap;
  assign issue_page = (issue_next_subframe && swap_pending) ? ~active_page : active_page;
  assign issue_enabled = issue_next_subframe ? map_valid || swap_pending : map_valid;
  assign issue_advanced = issue_position + 12'(map_read);

  // A read of the next subframe that goes out as the build ends is killed with the words in flight,
  // and the issue position returns to the boundary.
  assign map_read = !bist_hold && occupancy < 12'(QUEUE_SLOTS);
  assign map_read_address = {1'b0, issue_address};
  assign issue_address = {issue_page, issue_position[5:0]};


  // The first position of the subframe after the one being accepted lies at most QUEUE_SLOTS ahead
  // of the head when the queue already holds words of it
  logic [3:0] boundary_distance;

  assign boundary_distance = 4'({~wrap_after, 11'd0} - head_position);
  assign boundary_slot = slot_after(head_slot, boundary_distance);

  assign arrival = fetch_valid[2] && map_read_valid && !killed[fetch[2].wrap];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_position <= '0;
      issue_position <= '0;
      head_slot <= 3'd0;
      issue_slot <= 3'd0;
      current_wrap <= 1'b1;
      slot_valid <= '0;
      fetch_valid <= '0;
    end else if (bist_clear) begin
      head_position <= '0;
      issue_position <= '0;
      head_slot <= 3'd0;
      issue_slot <= 3'd0;
      current_wrap <= 1'b1;
      slot_valid <= '0;
      fetch_valid <= '0;
    end else begin
      if (flush) begin
        head_position <= 12'd1;
        issue_position <= 12'd1;
        head_slot <= 3'd0;
        issue_slot <= 3'd0;
      end else begin
        head_position <= head_position + 12'(accept_tile);
        head_slot <= accept_tile ? following_slot : head_slot;
        if (build_end && issue_advanced[11] != wrap_after) begin
          issue_position <= {~wrap_after, 11'd0};
          issue_slot <= boundary_slot;
        end else begin
          issue_position <= issue_advanced;
          issue_slot <= map_read ? slot_after(issue_slot, 4'd1) : issue_slot;
        end
      end
      current_wrap <= wrap_after;

      fetch_valid[0] <= map_read && !killed[issue_position[11]];
      fetch_valid[1] <= fetch_valid[0] && !killed[fetch[0].wrap];
      fetch_valid[2] <= fetch_valid[1] && !killed[fetch[1].wrap];

      // An arriving word was killed on the way if its own subframe was dropped. The wrap bit
      // kept in its slot still belongs to the slot's last word, so it must not drop the new one.
      for (int j = 0; j < QUEUE_SLOTS; j++) begin
        if (accept_tile && head_slot == 3'(j)) begin
          slot_valid[j] <= 1'b0;
        end else if (arrival && fetch[2].slot == 3'(j)) begin
          slot_valid[j] <= 1'b1;
        end else if (killed[slot_wrap[j]]) begin
          slot_valid[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch[0].slot <= issue_slot;
    fetch[0].enabled <= issue_enabled;
    fetch[0].wrap <= issue_position[11];
    fetch[1] <= fetch[0];
    fetch[2] <= fetch[1];

    // The valid bits drop killed words, so the data side ignores the kill
    for (int j = 0; j < QUEUE_SLOTS; j++) begin
      if (map_read && issue_slot == 3'(j)) begin
        slot_address[j] <= issue_address;
      end
      if (fetch_valid[2] && fetch[2].slot == 3'(j)) begin
        slot_enabled[j] <= fetch[2].enabled;
        slot_wrap[j] <= fetch[2].wrap;
      end
    end
  end

  // SLOT EVENTS FOR THE COLUMNS
  // The columns take every read as it goes out, killed or not, so that their controls do not
  // depend on the pins. A killed read leaves its slot empty, and the slot is read again later.
  logic [QUEUE_SLOTS-1:0] slot_issue;
  logic [QUEUE_SLOTS-1:0] slot_arrival;
  logic [QUEUE_SLOTS-1:0] slot_hit;
  logic issue_hit;
  logic [QUEUE_SLOTS-1:0] head;

  always_comb begin
    for (int j = 0; j < QUEUE_SLOTS; j++) begin
      slot_issue[j] = map_read && issue_slot == 3'(j);
      slot_arrival[j] = fetch_valid[2] && fetch[2].slot == 3'(j);
      slot_hit[j] = current_valid && command_address == {1'b0, slot_address[j]};
      head[j] = head_slot == 3'(j);
    end
  end

  assign issue_hit = current_valid && command_address == {1'b0, issue_address};

  // HEAD OF THE QUEUE
  logic head_valid;
  logic following_valid;
  logic head_enabled;
  logic head_next_subframe;
  logic stay_ready;
  logic advance_ready;

  always_comb begin
    head_valid = 1'b0;
    following_valid = 1'b0;
    head_enabled = 1'b0;
    for (int j = 0; j < QUEUE_SLOTS; j++) begin
      if (head_slot == 3'(j)) begin
        head_valid = slot_valid[j];
        head_enabled = slot_enabled[j];
      end
      if (following_slot == 3'(j)) begin
        following_valid = slot_valid[j];
      end
    end
  end

  assign head_next_subframe = accept_tile ? head_position[10:0] == '1 : head_position[11] != current_wrap;
  assign stay_ready = head_valid || (fetch_valid[2] && map_read_valid && fetch[2].slot == head_slot);
  assign advance_ready = following_valid || (fetch_valid[2] && map_read_valid && fetch[2].slot == following_slot);
  assign word_ready_next = !flush && !(build_end && head_next_subframe)
                           && (accept_tile ? advance_ready : stay_ready);

  // BIN-TABLE WORDS
  // The columns hold the current word, of the last accepted tile's group of 16, and the next word,
  // of the group after it. The centre keeps their addresses.
  typedef struct packed {
    logic startup;
    logic [6:0] word;
  } bin_fetch_t;

  logic [2:0] bin_fetch_valid;
  bin_fetch_t bin_fetch [3];
  logic [6:0] current_index;
  logic [6:0] next_word_index;
  logic startup_pending;
  logic bin_ready;
  logic bin_request;
  logic [6:0] bin_request_word;
  logic bin_arrival;
  logic group_start;

  assign startup_read = startup_pending && !bist_hold;
  assign bin_request = bin_read || startup_read;
  assign bin_request_word = startup_read ? 7'd0 : bin_read_word;
  assign bin_arrival = bin_fetch_valid[2];
  assign group_start = accept_tile && (pix_sof || entry_position == 4'd0);

  assign map_port0_request = command_request || bin_request;
  assign map_port0_write = command_request && command_write;
  assign map_port0_select = command_request ? command_select : 4'b1111;
  assign map_port0_address = command_request ? command_address : {1'b1, bin_request_word};
  assign map_port0_data = command_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_pending <= 1'b1;
      bin_ready <= 1'b0;
      bin_fetch_valid <= '0;
    end else if (bist_clear) begin
      startup_pending <= 1'b1;
      bin_ready <= 1'b0;
      bin_fetch_valid <= '0;
    end else begin
      if (startup_read) begin
        startup_pending <= 1'b0;
      end
      if (bin_arrival && bin_fetch[2].startup) begin
        bin_ready <= 1'b1;
      end
      bin_fetch_valid <= {bin_fetch_valid[1:0], bin_request};
    end
  end

  always_ff @(posedge clk) begin
    bin_fetch[0].startup <= startup_read;
    bin_fetch[0].word <= bin_request_word;
    bin_fetch[1] <= bin_fetch[0];
    bin_fetch[2] <= bin_fetch[1];

    if (group_start) begin
      current_index <= next_word_index;
    end
    if (bin_arrival) begin
      next_word_index <= bin_fetch[2].word;
    end
  end

  assign bin_ready_next = bin_ready || (bin_arrival && bin_fetch[2].startup);

  // Address matches of the write that the columns apply
  logic current_hit;
  logic next_hit;
  logic [2:0] bin_hit;

  assign current_hit = current_valid && command_address == {1'b1, current_index};
  assign next_hit = current_valid && command_address == {1'b1, next_word_index};

  // Bin-table reads arriving now, and sent one and two cycles ago
  assign bin_hit[0] = current_valid && bin_fetch_valid[2] && command_address == {1'b1, bin_fetch[2].word};
  assign bin_hit[1] = current_valid && bin_fetch_valid[0] && command_address == {1'b1, bin_fetch[0].word};
  assign bin_hit[2] = current_valid && bin_fetch_valid[1] && command_address == {1'b1, bin_fetch[1].word};

  // COLUMNS
  // Column s holds the words of macro M(s) for slice s. A command read word passes through the
  // columns from both ends of the die towards the centre.
  logic [6:0] column_entry [MAP_MACROS];
  logic [6:0] first_entry;
  logic [31:0] read_chain [MAP_MACROS];

  pbc_map_column u_column0 (
    .clk(clk),
    .scan_en(scan_en),
    .write_select(write_select[0]),
    .write_data(command_data),
    .slot_issue(slot_issue),
    .slot_arrival(slot_arrival),
    .slot_hit(slot_hit),
    .issue_hit(issue_hit),
    .map_read_data(map_read_data[31:0]),
    .head(head),
    .head_enabled(head_enabled),
    .accept_tile(accept_tile),
    .tile_mask(tile_mask[31:0]),
    .map_valid(map_valid),
    .first_capture(first_capture),
    .first_use(first_use),
    .first_hit(first_hit),
    .group_start(group_start),
    .bin_arrival(bin_arrival),
    .current_hit(current_hit),
    .next_hit(next_hit),
    .bin_hit(bin_hit),
    .bin_read_data(map_port0_read_data[31:0]),
    .entry_byte(entry_position[1:0]),
    .entry_from_next(entry_position == 4'd0),
    .entry(column_entry[0]),
    .first_entry(first_entry),
    .read_select(command_read_select[0]),
    .read_chain_in('0),
    .read_chain_out(read_chain[0])
  );

  // Entry 0 of a word lies in column 0 alone
  /* verilator lint_off PINCONNECTEMPTY */
  pbc_map_column u_column1 (
    .clk(clk),
    .scan_en(scan_en),
    .write_select(write_select[1]),
    .write_data(command_data),
    .slot_issue(slot_issue),
    .slot_arrival(slot_arrival),
    .slot_hit(slot_hit),
    .issue_hit(issue_hit),
    .map_read_data(map_read_data[63:32]),
    .head(head),
    .head_enabled(head_enabled),
    .accept_tile(accept_tile),
    .tile_mask(tile_mask[63:32]),
    .map_valid(map_valid),
    .first_capture(first_capture),
    .first_use(first_use),
    .first_hit(first_hit),
    .group_start(group_start),
    .bin_arrival(bin_arrival),
    .current_hit(current_hit),
    .next_hit(next_hit),
    .bin_hit(bin_hit),
    .bin_read_data(map_port0_read_data[63:32]),
    .entry_byte(entry_position[1:0]),
    .entry_from_next(1'b0),
    .entry(column_entry[1]),
    .first_entry(),
    .read_select(command_read_select[1]),
    .read_chain_in(read_chain[0]),
    .read_chain_out(read_chain[1])
  );

  pbc_map_column u_column2 (
    .clk(clk),
    .scan_en(scan_en),
    .write_select(write_select[2]),
    .write_data(command_data),
    .slot_issue(slot_issue),
    .slot_arrival(slot_arrival),
    .slot_hit(slot_hit),
    .issue_hit(issue_hit),
    .map_read_data(map_read_data[95:64]),
    .head(head),
    .head_enabled(head_enabled),
    .accept_tile(accept_tile),
    .tile_mask(tile_mask[95:64]),
    .map_valid(map_valid),
    .first_capture(first_capture),
    .first_use(first_use),
    .first_hit(first_hit),
    .group_start(group_start),
    .bin_arrival(bin_arrival),
    .current_hit(current_hit),
    .next_hit(next_hit),
    .bin_hit(bin_hit),
    .bin_read_data(map_port0_read_data[95:64]),
    .entry_byte(entry_position[1:0]),
    .entry_from_next(1'b0),
    .entry(column_entry[2]),
    .first_entry(),
    .read_select(command_read_select[2]),
    .read_chain_in(read_chain[3]),
    .read_chain_out(read_chain[2])
  );

  pbc_map_column u_column3 (
    .clk(clk),
    .scan_en(scan_en),
    .write_select(write_select[3]),
    .write_data(command_data),
    .slot_issue(slot_issue),
    .slot_arrival(slot_arrival),
    .slot_hit(slot_hit),
    .issue_hit(issue_hit),
    .map_read_data(map_read_data[127:96]),
    .head(head),
    .head_enabled(head_enabled),
    .accept_tile(accept_tile),
    .tile_mask(tile_mask[127:96]),
    .map_valid(map_valid),
    .first_capture(first_capture),
    .first_use(first_use),
    .first_hit(first_hit),
    .group_start(group_start),
    .bin_arrival(bin_arrival),
    .current_hit(current_hit),
    .next_hit(next_hit),
    .bin_hit(bin_hit),
    .bin_read_data(map_port0_read_data[127:96]),
    .entry_byte(entry_position[1:0]),
    .entry_from_next(1'b0),
    .entry(column_entry[3]),
    .first_entry(),
    .read_select(command_read_select[3]),
    .read_chain_in('0),
    .read_chain_out(read_chain[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign command_read_word = read_chain[1] | read_chain[2];

  // ENTRIES OF THE NEXT TILE
  // A write of this cycle reaches the entries here, so that the columns' entries leave from registers.
  logic [6:0] next_byte;
  logic [6:0] next_byte_word;
  logic next_entry_hit;
  logic [6:0] next_raw;
  logic sof_hit;
  logic [6:0] sof_raw;

  assign next_byte = column_entry[entry_position[3:2]];
  assign next_byte_word = entry_position == 4'd0 ? next_word_index : current_index;
  assign next_entry_hit = current_valid && command_select[entry_position[3:2]]
                          && command_address == {1'b1, next_byte_word};
  assign next_raw = next_entry_hit ? command_data[8*entry_position[1:0] +: 7] : next_byte;
  assign sof_hit = current_valid && command_select[0] && command_address == {1'b1, next_word_index};
  assign sof_raw = sof_hit ? command_data[6:0] : first_entry;

  assign next_entry = decode_entry(next_raw, bin_table_valid_next);
  assign sof_entry = decode_entry(sof_raw, bin_table_valid_next);

  assign fetch_idle = fetch_valid == '0 && bin_fetch_valid == '0;

endmodule
