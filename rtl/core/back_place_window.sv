// ============================================================================
// back_place_window.sv  Next placement position of one client
// ============================================================================

module back_place_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        load,
  input  logic [3:0]  advance,
  input  logic [6:0]  list_base,
  input  logic [6:0]  list_size,
  input  logic [6:0]  load_base,
  input  logic [6:0]  load_size,
  input  logic [6:0]  load_shift,
  input  logic [3:0]  start_visit,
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

  // A table load moves the list of a running client by load_shift. Both
  // pointers take the same move. The results are formed side by side for
  // the active list and the loaded one, each with and without a wrap past
  // the list end, and the table load, the wrap compare and restart select.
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

  function automatic pointer_t moved(input logic [6:0] old_head, input logic [6:0] old_head_wrapped,
                                     input logic [6:0] old_remaining, input logic [7:0] old_remaining_wrapped,
                                     input logic [3:0] count, input logic [6:0] shift,
                                     input logic [6:0] size, input logic wrapped);
    pointer_t   result;
    logic [6:0] step;
    step                     = wrapped ? shift - size : shift;
    result.head              = old_head + step + {3'd0, count};
    result.head_wrapped      = old_head_wrapped + step + {3'd0, count};
    result.remaining         = old_remaining - {3'd0, count} + (wrapped ? size : 7'd0);
    result.remaining_wrapped = old_remaining_wrapped - {4'd0, count} + (wrapped ? {1'b0, size} : 8'd0);
    result.room              = room_of({1'b0, result.remaining});
    result.room_wrapped      = room_of(result.remaining_wrapped);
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

  always_comb begin
    wrap         = ({3'd0, advance} >= remaining);
    kept_plain   = moved(head, head_wrapped, remaining, remaining_wrapped, advance, 7'd0, list_size, 1'b0);
    kept_wrap    = moved(head, head_wrapped, remaining, remaining_wrapped, advance, 7'd0, list_size, 1'b1);
    loaded_plain = moved(head, head_wrapped, remaining, remaining_wrapped, advance, load_shift, load_size, 1'b0);
    loaded_wrap  = moved(head, head_wrapped, remaining, remaining_wrapped, advance, load_shift, load_size, 1'b1);

    start_base                = load ? load_base : list_base;
    start_size                = load ? load_size : list_size;
    started.head              = start_base;
    started.head_wrapped      = start_base - start_size;
    started.remaining         = start_size;
    started.remaining_wrapped = {start_size, 1'b0};
    started.room              = room_of({1'b0, start_size});
    started.room_wrapped      = room_of({start_size, 1'b0});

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
