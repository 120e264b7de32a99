// ============================================================================
// back_place_window.sv  Next placement position of one client
// ============================================================================

module back_place_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [3:0]  advance,
  input  logic [6:0]  list_base,
  input  logic [6:0]  list_size,
  input  logic [6:0]  list_shift,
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

  // A table load moves the list of a running client by list_shift. Both
  // pointers take the same move. The results with and without a wrap past
  // the list end are formed side by side, and the wrap compare only selects.
  logic [6:0]  step;
  logic [6:0]  head_plain;
  logic [6:0]  head_wrap;
  logic [6:0]  head_wrapped_plain;
  logic [6:0]  head_wrapped_wrap;
  logic [6:0]  remaining_plain;
  logic [6:0]  remaining_wrap;
  logic [7:0]  remaining_wrapped_plain;
  logic [7:0]  remaining_wrapped_wrap;
  logic [3:0]  room_plain;
  logic [3:0]  room_wrap;
  logic [3:0]  room_wrapped_plain;
  logic [3:0]  room_wrapped_wrap;

  // Room is saturated to the largest rank
  function automatic logic [3:0] room_of(input logic [7:0] count);
    return (count > 8'd15) ? 4'd15 : count[3:0];
  endfunction

  always_comb begin
    wrap                    = ({3'd0, advance} >= remaining);
    step                    = list_shift - list_size;
    head_plain              = head + list_shift + {3'd0, advance};
    head_wrap               = head + step + {3'd0, advance};
    head_wrapped_plain      = head_wrapped + list_shift + {3'd0, advance};
    head_wrapped_wrap       = head_wrapped + step + {3'd0, advance};
    remaining_plain         = remaining - {3'd0, advance};
    remaining_wrap          = remaining_plain + list_size;
    remaining_wrapped_plain = remaining_wrapped - {4'd0, advance};
    remaining_wrapped_wrap  = remaining_wrapped_plain + {1'b0, list_size};
    room_plain              = room_of({1'b0, remaining_plain});
    room_wrap               = room_of({1'b0, remaining_wrap});
    room_wrapped_plain      = room_of(remaining_wrapped_plain);
    room_wrapped_wrap       = room_of(remaining_wrapped_wrap);
  end

  always_comb begin
    if (restart) begin
      head_next              = list_base;
      head_wrapped_next      = list_base - list_size;
      remaining_next         = list_size;
      remaining_wrapped_next = {list_size, 1'b0};
      room_next              = room_of({1'b0, list_size});
      room_wrapped_next      = room_of({list_size, 1'b0});
      visit_next             = start_visit;
    end else if (wrap) begin
      head_next              = head_wrap;
      head_wrapped_next      = head_wrapped_wrap;
      remaining_next         = remaining_wrap;
      remaining_wrapped_next = remaining_wrapped_wrap;
      room_next              = room_wrap;
      room_wrapped_next      = room_wrapped_wrap;
      visit_next             = visit + 4'd1;
    end else begin
      head_next              = head_plain;
      head_wrapped_next      = head_wrapped_plain;
      remaining_next         = remaining_plain;
      remaining_wrapped_next = remaining_wrapped_plain;
      room_next              = room_plain;
      room_wrapped_next      = room_wrapped_plain;
      visit_next             = visit;
    end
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
