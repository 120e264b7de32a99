// ============================================================================
// dmp_top_line.svh  Line generator: clients, GMP mapper, lane frames
// ============================================================================

// ============================================================================
// Line format
// ============================================================================

localparam int          ROWS          = 956;
localparam int          RING          = 512;
localparam int          STUFF_PERIOD  = 476;
localparam logic [31:0] FAS           = 32'hF6F6_2828;
localparam logic [65:0] IDLE_BLOCK    = {2'b10, 8'h1E, 56'h0};
localparam logic [65:0] ERROR_BLOCK   = {2'b10, 8'h1E, {8{7'h1E}}};

// Nominal GMP count in millionths of a chunk: 5.0 blocks per core cycle at
// 80 slots with lanes at exactly 822.3 MHz and the core at 1.25 GHz
localparam longint      CM_NOMINAL_U  = 64'd93665918;
localparam longint      CM_UNIT       = 64'd1000000;

typedef struct {
  logic [65:0] block;
  int          idles_before;
} sent_block_t;

// ============================================================================
// Generator state
// ============================================================================

int           ts_client      [80];
int           ts_client_next [80];
bit           ts_map_pending;

logic [7:0]   cm_current     [80];
logic [7:0]   cm_next        [80];
longint       cm_sigma       [80];
int           cm_error_req   [80];
int           cm_error_kind  [80];

logic [63:0]  row_ring       [RING][8];
longint       rows_made;
logic [63:0]  bip_sum        [8];
logic [7:0]   bip_last       [8];
int           fas_bad        [8];
logic [31:0]  fas_flip       [8];
bit           bip_flip_req   [8];
bit           bip_flip_stuff [8];
logic [7:0]   bip_flip_row   [longint];

logic [191:0] client_bits    [8];
int           client_nbits   [8];
bit           client_in_frame[8];
int           client_data_left[8];
int           client_idle_left[8];
int           client_idle_sent[8];
int           client_seq     [8];
bit           client_idle_last[8];

// First block of each client, idles aside, that ends in row r or later of
// the first frame of a new map
localparam int MAP_ROWS       = 8;
bit           map_rows_on;
longint       map_row_seq    [8][MAP_ROWS];
sent_block_t  sent_queue     [8][$];

int           lane_logical   [8];
int           lane_skew      [8];
int           lane_offset    [8];
longint       lane_row       [8];
logic [63:0]  lane_word      [8];

// ============================================================================
// Client 66b streams
// ============================================================================

// The tag of a data block is masked with a hash of its random low half.
// A plain client number and sequence count repeat the same bits from block to
// block, so a boundary cut inside them shows 64 valid headers in a row and
// block lock rightly locks there.
function automatic logic [31:0] tag_mask(logic [31:0] low);
  logic [63:0] product;

  product = {32'h0, low ^ 32'h9E37_79B9} * 64'hD6E8_FEB8_6659_FD93;
  return product[63:32] ^ product[31:0];
endfunction

function automatic logic [65:0] client_next_block(int c);
  logic [65:0] block;
  logic [7:0]  term_type;
  logic [31:0] low;
  int          pick;

  if (client_idle_left[c] > 0) begin
    client_idle_left[c]--;
    client_idle_sent[c]++;
    client_idle_last[c] = 1'b1;
    return IDLE_BLOCK;
  end
  client_idle_last[c] = 1'b0;

  if (!client_in_frame[c]) begin
    block = {2'b10, 8'h78, 8'(c), 24'(client_seq[c]), 24'($urandom)};
    client_in_frame[c] = 1'b1;
    pick = $urandom_range(0, 7);
    if (pick == 0)
      client_data_left[c] = $urandom_range(100, 190);
    else
      client_data_left[c] = $urandom_range(0, 24);
  end else if (client_data_left[c] > 0) begin
    low = $urandom;
    block = {2'b01, {3'(c), 5'b0, 24'(client_seq[c])} ^ tag_mask(low), low};
    client_data_left[c]--;
  end else begin
    case ($urandom_range(0, 7))
      0:       term_type = 8'h87;
      1:       term_type = 8'h99;
      2:       term_type = 8'hAA;
      3:       term_type = 8'hB4;
      4:       term_type = 8'hCC;
      5:       term_type = 8'hD2;
      6:       term_type = 8'hE1;
      default: term_type = 8'hFF;
    endcase
    block = {2'b10, term_type, 8'(c), 24'(client_seq[c]), 24'h0};
    client_in_frame[c] = 1'b0;
    client_idle_left[c] = $urandom_range(1, 8);
  end

  sent_queue[c].push_back('{block, client_idle_sent[c]});
  client_idle_sent[c] = 0;
  client_seq[c]++;
  return block;
endfunction

function automatic logic [63:0] client_chunk(int c);
  logic [191:0] word;

  while (client_nbits[c] < 64) begin
    client_bits[c] = (client_bits[c] << 66) | {126'b0, client_next_block(c)};
    client_nbits[c] += 66;
  end

  word = client_bits[c] >> (client_nbits[c] - 64);
  client_nbits[c] -= 64;
  client_bits[c] &= (192'b1 << client_nbits[c]) - 192'b1;
  return word[63:0];
endfunction

// Block tag: client and sequence number of a start, data or terminate block
function automatic int block_client(logic [65:0] block);
  logic [31:0] tag;

  tag = block[63:32] ^ tag_mask(block[31:0]);
  if (block[65:64] == 2'b01)
    return int'(tag[31:29]);
  return int'(block[55:48]);
endfunction

function automatic int block_seq(logic [65:0] block);
  logic [31:0] tag;

  tag = block[63:32] ^ tag_mask(block[31:0]);
  if (block[65:64] == 2'b01)
    return int'(tag[23:0]);
  return int'(block[47:24]);
endfunction

function automatic bit block_is_term(logic [65:0] block);
  if (block[65:64] != 2'b10)
    return 1'b0;
  case (block[63:56])
    8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: return 1'b1;
    default:                                                return 1'b0;
  endcase
endfunction

// ============================================================================
// GMP counts
// ============================================================================

function automatic logic [7:0] cm_step(int t);
  longint count;

  cm_sigma[t] += CM_NOMINAL_U;
  count = cm_sigma[t] / CM_UNIT;
  if (count > 95)
    count = 95;
  cm_sigma[t] -= count * CM_UNIT;
  return 8'(count);
endfunction

function automatic logic [15:0] cm_field(int t);
  if (t >= 80)
    return 16'h0;
  if (cm_error_kind[t] == 1)
    return {cm_next[t], ~cm_next[t] ^ 8'h10};
  if (cm_error_kind[t] == 2)
    return {8'd96, ~8'd96};
  return {cm_next[t], ~cm_next[t]};
endfunction

// Per-TS phase spreads the stuff chunks of the 80 TSs over the frame
function automatic bit gmp_data(int t, int index, int cm);
  return ((index + 1) * cm + (37 * t) % 95) % 95 < cm;
endfunction

// ============================================================================
// Frame builder
// ============================================================================

function automatic void frame_start(longint frame);
  longint base;

  map_rows_on = ts_map_pending;
  if (ts_map_pending) begin
    for (int t = 0; t < 80; t++)
      ts_client[t] = ts_client_next[t];
    ts_map_pending = 1'b0;
  end

  // Cm of frame f was sent in frame f-1, Cm of frame f+1 goes out now
  for (int t = 0; t < 80; t++) begin
    cm_current[t] = cm_next[t];
    cm_error_kind[t] = cm_error_req[t];
    cm_error_req[t] = 0;
    if (cm_error_kind[t] != 0) begin
      // The receiver keeps the previous count, so the mapper must use it too
      cm_next[t] = cm_current[t];
      cm_sigma[t] += CM_NOMINAL_U - longint'(cm_next[t]) * CM_UNIT;
    end else begin
      cm_next[t] = cm_step(t);
    end
  end

  for (int lane = 0; lane < 8; lane++) begin
    bip_last[lane] = bip_sum[lane][63:56] ^ bip_sum[lane][55:48] ^ bip_sum[lane][47:40] ^ bip_sum[lane][39:32]
                   ^ bip_sum[lane][31:24] ^ bip_sum[lane][23:16] ^ bip_sum[lane][15:8]  ^ bip_sum[lane][7:0];
    bip_sum[lane] = 64'h0;
  end

  // Bit errors go only into words that the receiver discards. Lanes 0 to 2
  // carry neither fixed stuff nor unchecked Cm fields, so their error goes
  // into the first GMP stuff chunk of the frame.
  base = frame * ROWS;
  for (int lane = 0; lane < 3; lane++) begin
    bip_flip_stuff[lane] = bip_flip_req[lane];
    bip_flip_req[lane] = 1'b0;
  end
  for (int lane = 3; lane < 8; lane++) begin
    if (bip_flip_req[lane]) begin
      longint flip_row;
      bip_flip_req[lane] = 1'b0;
      if (lane == 3)
        flip_row = base + 60;
      else if (lane == 7)
        flip_row = base + 119;
      else
        flip_row = base + 717;
      // A missing entry reads as the element's default, which a simulator
      // may start at any value, so it is written before it is read
      if (!bip_flip_row.exists(flip_row))
        bip_flip_row[flip_row] = 8'h00;
      bip_flip_row[flip_row] |= 8'b1 << lane;
    end
  end
endfunction

function automatic void make_row();
  logic [63:0] word [8];
  logic [31:0] fas_word;
  longint      frame;
  int          row;
  int          payload;
  int          chunk;
  int          slot_chunk;
  int          t;
  int          index;
  int          k;
  logic [7:0]  stuff_flip;

  frame = rows_made / ROWS;
  stuff_flip = 8'h00;
  row = int'(rows_made % ROWS);

  // The block still being sent ends in this row when bits of it remain
  if (map_rows_on && row >= 1 && row < MAP_ROWS)
    for (int c = 0; c < 8; c++)
      map_row_seq[c][row] = (client_nbits[c] > 0 && !client_idle_last[c]) ? client_seq[c] - 1 : client_seq[c];

  if (row == 0) begin
    frame_start(frame);
    for (int lane = 0; lane < 8; lane++) begin
      fas_word = FAS;
      if (fas_bad[lane] > 0) begin
        fas_word = FAS ^ fas_flip[lane];
        fas_bad[lane]--;
      end
      word[lane] = {fas_word, 8'(frame), 5'b0, 3'(lane), bip_last[lane], 8'h00};
    end
  end else if (row == 239 || row == 478 || row == 717) begin
    k = (row == 239) ? 0 : (row == 478) ? 1 : 2;
    for (int lane = 0; lane < 8; lane++)
      for (int q = 0; q < 4; q++)
        word[lane][63 - 16 * q -: 16] = cm_field(32 * k + 4 * lane + q);
  end else begin
    payload = row - 1 - int'(row > 239) - int'(row > 478) - int'(row > 717);
    for (int lane = 0; lane < 8; lane++) begin
      chunk = 8 * payload + lane;
      word[lane] = {$urandom, $urandom};
      if (chunk % STUFF_PERIOD != STUFF_PERIOD - 1) begin
        slot_chunk = chunk - chunk / STUFF_PERIOD;
        t = slot_chunk % 80;
        index = slot_chunk / 80;
        if (ts_client[t] >= 0 && gmp_data(t, index, int'(cm_current[t])))
          word[lane] = client_chunk(ts_client[t]);
        else if (bip_flip_stuff[lane])
          stuff_flip[lane] = 1'b1;
      end
    end
  end

  for (int lane = 0; lane < 8; lane++)
    bip_sum[lane] ^= word[lane];

  for (int lane = 0; lane < 8; lane++) begin
    if (stuff_flip[lane]) begin
      word[lane][0] = ~word[lane][0];
      bip_flip_stuff[lane] = 1'b0;
    end
  end

  if (bip_flip_row.exists(rows_made)) begin
    for (int lane = 0; lane < 8; lane++)
      if (bip_flip_row[rows_made][lane])
        word[lane][0] = ~word[lane][0];
    bip_flip_row.delete(rows_made);
  end

  for (int lane = 0; lane < 8; lane++)
    row_ring[int'(rows_made % RING)][lane] = word[lane];
  rows_made++;
endfunction

// ============================================================================
// Physical lanes
// ============================================================================

function automatic logic [63:0] lane_next_word(int i);
  logic [127:0] pair;
  longint       n;
  int           logical;

  n = lane_row[i];
  lane_row[i]++;
  while (rows_made <= n)
    make_row();

  logical = lane_logical[i];
  pair = {row_ring[int'((n - 1) % RING)][logical], row_ring[int'(n % RING)][logical]};
  return 64'(pair >> lane_offset[i]);
endfunction

function automatic void line_setup(longint first_frame, int lead_words, int skew_spread);
  int order [8];
  int swap;
  int pick;

  for (int lane = 0; lane < 8; lane++)
    order[lane] = lane;
  for (int lane = 7; lane > 0; lane--) begin
    pick = $urandom_range(0, lane);
    swap = order[lane];
    order[lane] = order[pick];
    order[pick] = swap;
  end

  for (int i = 0; i < 8; i++) begin
    lane_logical[i] = order[i];
    lane_offset[i] = $urandom_range(0, 63);
    lane_skew[i] = (skew_spread > 0) ? $urandom_range(0, skew_spread) : 0;
  end
  if (skew_spread > 0) begin
    pick = $urandom_range(0, 7);
    lane_skew[pick] = 0;
    lane_skew[(pick + 1 + $urandom_range(0, 6)) % 8] = skew_spread;
  end

  for (int i = 0; i < 8; i++)
    lane_row[i] = (first_frame + 1) * ROWS - lead_words - lane_skew[i];

  for (int t = 0; t < 80; t++) begin
    cm_sigma[t] = longint'($urandom_range(0, 999999));
    cm_next[t] = cm_step(t);
    cm_error_req[t] = 0;
    cm_error_kind[t] = 0;
  end

  // Even clients start at an odd bit offset and odd clients at an even one,
  // so blocks begin at odd and even bits of a chunk, its last bit included
  for (int c = 0; c < 8; c++) begin
    client_nbits[c] = 2 * $urandom_range(0, 32) + ((c % 2 == 0) ? 1 : 0);
    client_bits[c] = {$urandom, $urandom, $urandom} & ((192'b1 << client_nbits[c]) - 192'b1);
    client_in_frame[c] = 1'b0;
    client_idle_left[c] = $urandom_range(1, 8);
    client_idle_sent[c] = 0;
    client_idle_last[c] = 1'b1;
    client_seq[c] = 0;
    for (int r = 0; r < MAP_ROWS; r++)
      map_row_seq[c][r] = -1;
  end

  for (int lane = 0; lane < 8; lane++) begin
    bip_sum[lane] = 64'h0;
    bip_last[lane] = 8'h0;
    fas_bad[lane] = 0;
    fas_flip[lane] = 32'h0010_0000;
    bip_flip_req[lane] = 1'b0;
    bip_flip_stuff[lane] = 1'b0;
  end

  rows_made = first_frame * ROWS;
  ts_map_pending = 1'b0;
  map_rows_on = 1'b0;
endfunction

// Given skews replace the drawn ones after line_setup, which still makes
// every draw, so the bit offsets and Cm phases follow the seed as before
function automatic void line_set_skews(int skews [8]);
  for (int i = 0; i < 8; i++) begin
    lane_row[i] = lane_row[i] + lane_skew[i] - skews[i];
    lane_skew[i] = skews[i];
  end
endfunction
