// ============================================================================
// place_window_room.sv  Two-list room of the place window after a load
// ============================================================================

// A client has at most one block for each of its TSs in a row and one
// inserted idle, and its TS count equals its slot count, so no rank exceeds
// its list size. RANK_EXTRA = 1 lets one block more through, which must fail.
// The window's registers are read by name, so a rename in the RTL must be
// made here too.
module place_window_room #(
  parameter int RANK_EXTRA = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        load,
  input  logic [3:0]  advance,
  input  logic        advance_idle,
  input  logic [3:0]  rank,
  input  logic [6:0]  list_base,
  input  logic [6:0]  list_size,
  input  logic [6:0]  load_base,
  input  logic [6:0]  load_shift,
  input  logic [3:0]  start_visit,
  input  logic [6:0]  start_entry,
  output logic        consistent,
  output logic        in_room
);
  logic [6:0]  head;
  logic [6:0]  head_wrapped;
  logic [3:0]  room;
  logic [3:0]  room_wrapped;
  logic [3:0]  visit;

  // A running client keeps its slot set across a load
  back_place_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .load         (load),
    .advance      (advance),
    .advance_idle (advance_idle),
    .list_base    (list_base),
    .list_size    (list_size),
    .load_base    (load_base),
    .load_size    (list_size),
    .load_shift   (load_shift),
    .start_visit  (start_visit),
    .start_entry  (start_entry),
    .head         (head),
    .head_wrapped (head_wrapped),
    .room         (room),
    .room_wrapped (room_wrapped),
    .visit        (visit)
  );

  // History
  logic        started;
  logic        sized;
  logic [6:0]  size_before;
  logic        beyond_before;
  logic        plain_load_before;
  logic [4:0]  count;

  assign count = {1'b0, advance} + {4'd0, advance_idle};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started           <= 1'b0;
      beyond_before     <= 1'b0;
      plain_load_before <= 1'b0;
    end else begin
      started           <= started || restart;
      beyond_before     <= !restart && (count > {1'b0, room_wrapped});
      plain_load_before <= load && !restart && !u_window.wrap;
    end
  end

  always_ff @(posedge clk) begin
    size_before <= list_size;
    sized       <= 1'b1;
  end

  // Limits of the rate adapter
  always_comb begin
    assume (list_size >= 7'd1 && list_size <= 7'd80);
    assume (!sized || restart || list_size == size_before);
    assume (advance <= 4'd8);
    assume (count <= {1'b0, list_size[3:0]} + 5'd1 || list_size >= 7'd15);
    assume ({3'd0, rank} <= list_size + 7'(RANK_EXTRA) && rank <= 4'd8);
    assume (!beyond_before || restart);
    assume (start_entry < list_size);
  end

  // Pointer registers agree
  logic [7:0]  wrapped_sum;
  assign wrapped_sum = {1'b0, u_window.remaining} + {1'b0, list_size};
  assign consistent  = !started || restart
                    || (u_window.remaining <= list_size
                        && u_window.remaining_wrapped == wrapped_sum
                        && room == ((u_window.remaining > 7'd15) ? 4'd15 : u_window.remaining[3:0])
                        && room_wrapped == ((wrapped_sum > 8'd15) ? 4'd15 : wrapped_sum[3:0]));

  // After a load without a wrap no block of the client lies two lists ahead
  assign in_room = !started || !plain_load_before || restart || (rank < room_wrapped);
endmodule
