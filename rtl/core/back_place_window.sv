// ============================================================================
// back_place_window.sv  Next placement position of one client
// ============================================================================

module back_place_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        load,
  input  logic [3:0]  advance,
  input  logic        advance_idle,
  input  logic [6:0]  list_base,
  input  logic [6:0]  list_size,
  input  logic [6:0]  load_base,
  input  logic [6:0]  load_size,
  input  logic [6:0]  load_shift,
  input  logic [3:0]  start_visit,
  input  logic [6:0]  start_entry,
  output logic [6:0]  head,
  output logic [6:0]  head_wrapped,
  output logic [3:0]  room,
  output logic [3:0]  room_wrapped,
  output logic [3:0]  visit
);

  // ==========================================================================
  // Pointer registers
  // ==========================================================================

  // The pointer is kept as list indices ready for use: head is the list
  // index of the next block, head_wrapped the same index one list length
  // back. remaining counts the entries from the pointer to the list end and
  // remaining_wrapped adds one more list length, so a block of rank r wraps
  // when r >= remaining and the client has more blocks than slots when
  // r >= remaining_wrapped.
  logic [6:0]  remaining;
  logic [7:0]  remaining_wrapped;

  logic        wrap;
  logic [6:0]  head_next;
  logic [6:0]  head_wrapped_next;
  logic [6:0]  remaining_next;
  logic [7:0]  remaining_wrapped_next;
  logic [3:0]  room_next;
  logic [3:0]  room_wrapped_next;
  logic [3:0]  visit_next;

  // ==========================================================================
  // Pointer update
  // ==========================================================================

  // A table load moves the list of a running client by load_shift, and a
  // wrap past the list end moves it back by one list length. Every base
  // that these moves can give is formed from registers, and the advance,
  // which arrives late from the placement decisions, is added last. The
  // wrap compare, the table load and restart then only select.
  typedef struct packed {
    logic [6:0] head;
    logic [6:0] head_wrapped;
    logic [6:0] remaining;
    logic [7:0] remaining_wrapped;
    logic [3:0] room;
    logic [3:0] room_wrapped;
  } pointer_t;

  // Room is saturated to the largest rank
  function automatic logic [3:0] room_of(input logic [7:0] count);
    return (count > 8'd15) ? 4'd15 : count[3:0];
  endfunction

  // Early base plus the late count and idle. The low four bits are added
  // and their carry selects the high bits, which are formed ahead.
  function automatic logic [6:0] add_late(input logic [6:0] base, input logic [3:0] count, input logic idle);
    logic [4:0] low;
    logic [2:0] high;
    low  = {1'b0, base[3:0]} + {1'b0, count} + {4'd0, idle};
    high = low[4] ? base[6:4] + 3'd1 : base[6:4];
    return {high, low[3:0]};
  endfunction

  // Early base less the late count, with its saturated room beside it
  function automatic logic [11:0] take_late(input logic [7:0] base, input logic [3:0] count, input logic idle);
    logic [4:0] low;
    logic [3:0] high;
    logic       over;
    low  = {1'b0, base[3:0]} - {1'b0, count} - {4'd0, idle};
    high = low[4] ? base[7:4] - 4'd1 : base[7:4];
    over = low[4] ? (base[7:4] != 4'd1) : (base[7:4] != 4'd0);
    return {high, low[3:0], over ? 4'd15 : low[3:0]};
  endfunction

  function automatic pointer_t moved(input logic [6:0] head_base, input logic [6:0] wrapped_base,
                                     input logic [6:0] remaining_base, input logic [7:0] wrapped_remaining_base,
                                     input logic [3:0] count, input logic idle);
    pointer_t    result;
    logic [11:0] left;
    logic [11:0] left_wrapped;
    left                     = take_late({1'b0, remaining_base}, count, idle);
    left_wrapped             = take_late(wrapped_remaining_base, count, idle);
    result.head              = add_late(head_base, count, idle);
    result.head_wrapped      = add_late(wrapped_base, count, idle);
    result.remaining         = left[10:4];
    result.remaining_wrapped = left_wrapped[11:4];
    result.room              = left[3:0];
    result.room_wrapped      = left_wrapped[3:0];
    return result;
  endfunction

  pointer_t    kept_plain;
  pointer_t    kept_wrap;
  pointer_t    loaded_plain;
  pointer_t    loaded_wrap;
  pointer_t    started;
  pointer_t    pointer_next;
  logic [6:0]  start_base;
  logic [6:0]  start_size;
  logic [6:0]  start_head;
  logic [6:0]  start_left;

  // Bases from registers
  logic [6:0]  head_back;
  logic [6:0]  head_wrapped_back;
  logic [6:0]  head_shifted;
  logic [6:0]  head_wrapped_shifted;
  logic [6:0]  head_shifted_back;
  logic [6:0]  head_wrapped_shifted_back;
  logic [6:0]  remaining_more;
  logic [6:0]  remaining_loaded;
  logic [7:0]  remaining_wrapped_more;
  logic [7:0]  remaining_wrapped_loaded;

  always_comb begin
    head_back                 = head - list_size;
    head_wrapped_back         = head_wrapped - list_size;
    head_shifted              = head + load_shift;
    head_wrapped_shifted      = head_wrapped + load_shift;
    head_shifted_back         = head + load_shift - load_size;
    head_wrapped_shifted_back = head_wrapped + load_shift - load_size;
    remaining_more            = remaining + list_size;
    remaining_loaded          = remaining + load_size;
    remaining_wrapped_more    = remaining_wrapped + {1'b0, list_size};
    remaining_wrapped_loaded  = remaining_wrapped + {1'b0, load_size};
  end

  // The wrap compare is formed for both idle cases
  logic        near;
  logic        wrap_plain;
  logic        wrap_idle;

  always_comb begin
    near         = remaining[6:4] == 3'd0;
    wrap_plain   = near && (advance >= remaining[3:0]);
    wrap_idle    = near && ((remaining[3:0] == 4'd0) || (advance >= remaining[3:0] - 4'd1));
    wrap         = advance_idle ? wrap_idle : wrap_plain;
    kept_plain   = moved(head, head_wrapped, remaining, remaining_wrapped, advance, advance_idle);
    kept_wrap    = moved(head_back, head_wrapped_back, remaining_more, remaining_wrapped_more, advance,
                         advance_idle);
    loaded_plain = moved(head_shifted, head_wrapped_shifted, remaining, remaining_wrapped, advance, advance_idle);
    loaded_wrap  = moved(head_shifted_back, head_wrapped_shifted_back, remaining_loaded,
                         remaining_wrapped_loaded, advance, advance_idle);

    // A restart takes list entry start_entry, which is always inside the list
    start_base                = load ? load_base : list_base;
    start_size                = load ? load_size : list_size;
    start_head                = start_base + start_entry;
    start_left                = start_size - start_entry;
    started.head              = start_head;
    started.head_wrapped      = start_head - start_size;
    started.remaining         = start_left;
    started.remaining_wrapped = {1'b0, start_left} + {1'b0, start_size};
    started.room              = room_of({1'b0, start_left});
    started.room_wrapped      = room_of({1'b0, start_left} + {1'b0, start_size});

    if (restart) begin
      pointer_next = started;
    end else if (load) begin
      pointer_next = wrap ? loaded_wrap : loaded_plain;
    end else begin
      pointer_next = wrap ? kept_wrap : kept_plain;
    end
    head_next              = pointer_next.head;
    head_wrapped_next      = pointer_next.head_wrapped;
    remaining_next         = pointer_next.remaining;
    remaining_wrapped_next = pointer_next.remaining_wrapped;
    room_next              = pointer_next.room;
    room_wrapped_next      = pointer_next.room_wrapped;
    visit_next             = restart ? start_visit : visit + {3'd0, wrap};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head              <= '0;
      head_wrapped      <= '0;
      remaining         <= '0;
      remaining_wrapped <= '0;
      room              <= '0;
      room_wrapped      <= '0;
      visit             <= '0;
    end else begin
      head              <= head_next;
      head_wrapped      <= head_wrapped_next;
      remaining         <= remaining_next;
      remaining_wrapped <= remaining_wrapped_next;
      room              <= room_next;
      room_wrapped      <= room_wrapped_next;
      visit             <= visit_next;
    end
  end

endmodule
