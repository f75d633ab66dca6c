// Enable-map prefetch, bin-table words and map pages.
module pbc_map_control
  import pbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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

  input  logic build_done,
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

  // Five slots cover the four edges from a read request to a word that a tile can take,
  // so the head never runs dry at one tile per cycle
  localparam int DEPTH = 5;

  // WRITES TO THE M MACROS
  typedef struct packed {
    logic [3:0] select;
    logic [7:0] address;
    logic [31:0] data;
  } write_t;

  logic current_valid;
  write_t current_write;
  logic [2:0] history_valid;
  write_t history [3];

  // A write replaces its macro's 32 bits of every copy of its word
  function automatic logic [127:0] patch(input logic [127:0] word, input logic [7:0] word_address,
                                         input logic write_valid, input write_t write);
    logic [127:0] result;
    result = word;
    for (int s = 0; s < 4; s++) begin
      if (write_valid && write.select[s] && write.address == word_address) begin
        result[32*s +: 32] = write.data;
      end
    end
    return result;
  endfunction

  assign current_valid = command_request && command_write;
  assign current_write.select = command_select;
  assign current_write.address = command_address;
  assign current_write.data = command_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[1:0], current_valid};
    end
  end

  always_ff @(posedge clk) begin
    history[0] <= current_write;
    history[1] <= history[0];
    history[2] <= history[1];
  end

  // A read whose wrapper register loaded at edge X missed the writes that loaded at X to X+2
  function automatic logic [127:0] patch_late(input logic [127:0] word, input logic [7:0] word_address,
                                              input logic [2:0] late_valid, input write_t late [3],
                                              input logic write_valid, input write_t write);
    logic [127:0] result;
    result = patch(word, word_address, late_valid[2], late[2]);
    result = patch(result, word_address, late_valid[1], late[1]);
    result = patch(result, word_address, late_valid[0], late[0]);
    result = patch(result, word_address, write_valid, write);
    return result;
  endfunction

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
      if (build_done) begin
        swap_pending <= 1'b1;
      end else if (swap) begin
        swap_pending <= 1'b0;
      end
    end
  end

  // PREFETCH QUEUE
  // Positions count tiles as the readout would send them, with bit 11 telling
  // subframes apart. The slots form a ring that follows the positions.
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] slot_enabled;      // word of a valid map
  logic [DEPTH-1:0] slot_wrap;
  logic [6:0] slot_address [DEPTH];
  logic [127:0] slot_word [DEPTH];
  logic [11:0] head_position;
  logic [11:0] issue_position;
  logic current_wrap;                  // bit 11 of the last accepted tile

  typedef struct packed {
    logic [2:0] slot;
    logic [6:0] address;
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
  logic [127:0] arrival_word;

  // Slot a number of positions after a given one
  function automatic logic [2:0] slot_after(input logic [2:0] slot, input logic [3:0] count);
    logic [3:0] sum;
    sum = 4'(slot) + count;
    return sum >= 4'(DEPTH) ? 3'(sum - 4'(DEPTH)) : 3'(sum);
  endfunction

  assign following_slot = slot_after(head_slot, 4'd1);
  assign at_boundary = head_position[10:0] == '0;

  // A pix_sof away from the predicted boundary restarts the counters, and a boundary
  // passed without pix_sof keeps the old page: either way the queue is refetched.
  assign flush = accept_tile && (pix_sof ? !at_boundary : at_boundary && swap_pending);
  assign wrap_after = flush ? 1'b0 : accept_tile ? head_position[11] : current_wrap;

  // Words of the next subframe fetched from the old page are dropped when the swap becomes pending
  logic [1:0] killed;

  assign killed[0] = flush || (build_done && wrap_after);
  assign killed[1] = flush || (build_done && !wrap_after);

  assign occupancy = issue_position - head_position;
  assign issue_next_subframe = issue_position[11] != current_wrap;
  assign issue_page = (issue_next_subframe && swap_pending) ? ~active_page : active_page;
  assign issue_enabled = issue_next_subframe ? map_valid || swap_pending : map_valid;
  assign issue_advanced = issue_position + 12'(map_read);

  assign map_read = !bist_hold && occupancy < 12'(DEPTH) && !(build_done && issue_next_subframe);
  assign map_read_address = {1'b0, issue_page, issue_position[5:0]};

  // The first position of the subframe after the one being accepted lies at most DEPTH ahead
  // of the head when the queue already holds words of it
  logic [3:0] boundary_distance;

  assign boundary_distance = 4'({~wrap_after, 11'd0} - head_position);
  assign boundary_slot = slot_after(head_slot, boundary_distance);

  assign arrival = fetch_valid[2] && map_read_valid && !killed[fetch[2].wrap];
  assign arrival_word = patch_late(map_read_data, {1'b0, fetch[2].address}, history_valid, history, current_valid,
                             current_write);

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
        if (build_done && issue_advanced[11] != wrap_after) begin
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

      for (int j = 0; j < DEPTH; j++) begin
        if (killed[slot_wrap[j]] || (accept_tile && head_slot == 3'(j))) begin
          slot_valid[j] <= 1'b0;
        end else if (arrival && fetch[2].slot == 3'(j)) begin
          slot_valid[j] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch[0].slot <= issue_slot;
    fetch[0].address <= {issue_page, issue_position[5:0]};
    fetch[0].enabled <= issue_enabled;
    fetch[0].wrap <= issue_position[11];
    fetch[1] <= fetch[0];
    fetch[2] <= fetch[1];

    // The valid bits drop killed words, so the data side ignores the kill
    for (int j = 0; j < DEPTH; j++) begin
      if (fetch_valid[2] && fetch[2].slot == 3'(j)) begin
        slot_word[j] <= arrival_word;
        slot_address[j] <= fetch[2].address;
        slot_enabled[j] <= fetch[2].enabled;
        slot_wrap[j] <= fetch[2].wrap;
      end else begin
        slot_word[j] <= patch(slot_word[j], {1'b0, slot_address[j]}, current_valid, current_write);
      end
    end
  end

  // HEAD OF THE QUEUE
  logic head_valid;
  logic following_valid;
  logic head_enabled;
  logic [6:0] head_address;
  logic [127:0] head_stored;
  logic head_next_subframe;
  logic stay_ready;
  logic advance_ready;

  always_comb begin
    head_valid = 1'b0;
    following_valid = 1'b0;
    head_enabled = 1'b0;
    head_address = '0;
    head_stored = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (head_slot == 3'(j)) begin
        head_valid = slot_valid[j];
        head_enabled = slot_enabled[j];
        head_address = slot_address[j];
        head_stored = slot_word[j];
      end
      if (following_slot == 3'(j)) begin
        following_valid = slot_valid[j];
      end
    end
  end

  assign head_next_subframe = accept_tile ? head_position[10:0] == '1 : head_position[11] != current_wrap;
  assign stay_ready = head_valid || (fetch_valid[2] && map_read_valid && fetch[2].slot == head_slot);
  assign advance_ready = following_valid || (fetch_valid[2] && map_read_valid && fetch[2].slot == following_slot);
  assign word_ready_next = !flush && !(build_done && head_next_subframe)
                           && (accept_tile ? advance_ready : stay_ready);

  // TILE MASK
  logic [127:0] head_word;
  logic [127:0] head_mask;

  assign head_word = patch(head_stored, {1'b0, head_address}, current_valid, current_write);
  assign head_mask = head_enabled ? head_word : '1;

  always_ff @(posedge clk) begin
    if (accept_tile) begin
      tile_mask <= head_mask;
    end
  end

  // BIN-TABLE WORDS
  // The current word holds the entries of the last accepted tile's group of 16,
  // the next word those of the group after it.
  typedef struct packed {
    logic startup;
    logic [6:0] word;
  } bin_fetch_t;

  logic [2:0] bin_fetch_valid;
  bin_fetch_t bin_fetch [3];
  logic [127:0] current_word;
  logic [127:0] next_word;
  logic [6:0] current_index;
  logic [6:0] next_word_index;
  logic startup_pending;
  logic bin_ready;
  logic bin_request;
  logic [6:0] bin_request_word;
  logic bin_arrival;
  logic [127:0] bin_arrival_word;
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
      current_word <= patch(next_word, {1'b1, next_word_index}, current_valid, current_write);
      current_index <= next_word_index;
    end else begin
      current_word <= patch(current_word, {1'b1, current_index}, current_valid, current_write);
    end

    if (bin_arrival) begin
      next_word <= bin_arrival_word;
      next_word_index <= bin_fetch[2].word;
    end else begin
      next_word <= patch(next_word, {1'b1, next_word_index}, current_valid, current_write);
    end
  end

  assign bin_ready_next = bin_ready || (bin_arrival && bin_fetch[2].startup);

  // The read itself owned port 0 at its own edge, so only the two later writes can be missing
  logic [7:0] bin_address;

  assign bin_address = {1'b1, bin_fetch[2].word};

  always_comb begin
    bin_arrival_word = patch(map_port0_read_data, bin_address, history_valid[1], history[1]);
    bin_arrival_word = patch(bin_arrival_word, bin_address, history_valid[0], history[0]);
    bin_arrival_word = patch(bin_arrival_word, bin_address, current_valid, current_write);
  end

  // ENTRIES OF THE NEXT TILE
  logic [6:0] next_byte;
  logic [6:0] next_byte_word;
  logic next_hit;
  logic [6:0] next_raw;
  logic sof_hit;
  logic [6:0] sof_raw;

  assign next_byte = entry_position == 4'd0 ? next_word[6:0] : current_word[8*entry_position +: 7];
  assign next_byte_word = entry_position == 4'd0 ? next_word_index : current_index;
  assign next_hit = current_valid && current_write.select[entry_position[3:2]]
                    && current_write.address == {1'b1, next_byte_word};
  assign next_raw = next_hit ? current_write.data[8*entry_position[1:0] +: 7] : next_byte;
  assign sof_hit = current_valid && current_write.select[0]
                   && current_write.address == {1'b1, next_word_index};
  assign sof_raw = sof_hit ? current_write.data[6:0] : next_word[6:0];

  assign next_entry = decode_entry(next_raw, bin_table_valid_next);
  assign sof_entry = decode_entry(sof_raw, bin_table_valid_next);

  assign fetch_idle = fetch_valid == '0 && bin_fetch_valid == '0;

endmodule
