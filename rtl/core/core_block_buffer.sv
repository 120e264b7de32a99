// ============================================================================
// core_block_buffer.sv  Five-bank block buffer with read-row permutations
// ============================================================================

module core_block_buffer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [8:0][5:0]   look_row,
  output logic [8:0][4:0]   look_used,

  input  logic [8:0]        alloc_enable,
  input  logic [8:0][5:0]   alloc_row,
  input  logic [8:0][2:0]   alloc_position,
  input  logic [8:0][2:0]   alloc_bank,
  input  logic [79:0]       flush_slot,

  input  logic [4:0]        write_enable,
  input  logic [4:0][5:0]   write_address,
  input  logic [4:0][65:0]  write_block,

  input  logic              read_enable,
  input  logic [5:0]        read_row,
  output logic [4:0][65:0]  read_block,
  output logic [4:0]        read_alloc,
  output logic [4:0]        read_written
);

  // ==========================================================================
  // Row state
  // ==========================================================================

  // A read row is address {group, visit[1:0]} in every bank. Each of its five
  // positions records the bank that holds its block once it is written.
  logic [63:0][4:0][2:0]   row_bank;
  logic [63:0][4:0]        row_alloc;
  logic [63:0][4:0]        row_used;
  logic [4:0][63:0]        bank_written;
  logic [4:0][63:0][1:0]   bank_header;

  // ==========================================================================
  // Bank lookup
  // ==========================================================================

  // The alloc inputs report the bank writes of the previous cycle, which the
  // row tables take at the end of this cycle, so they are forwarded here.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      look_used[i] = row_used[look_row[i]];
      for (int j = 0; j < 9; j++) begin
        if (alloc_enable[j] && (alloc_row[j] == look_row[i])) begin
          look_used[i][alloc_bank[j]] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Row state update
  // ==========================================================================

  logic [63:0][4:0]  set_alloc;
  logic [63:0][4:0]  clear_alloc;
  logic [63:0][4:0]  set_used;
  logic [63:0][4:0]  clear_used;

  always_comb begin
    set_alloc   = '0;
    clear_alloc = '0;
    set_used    = '0;
    clear_used  = '0;

    // Written blocks, except those of a slot flushed now
    for (int i = 0; i < 9; i++) begin
      logic [6:0] slot;
      slot = 7'(alloc_row[i][5:2] * 5) + {4'd0, alloc_position[i]};
      if (alloc_enable[i] && !flush_slot[slot]) begin
        set_alloc[alloc_row[i]][alloc_position[i]] = 1'b1;
        set_used[alloc_row[i]][alloc_bank[i]]      = 1'b1;
      end
    end

    // Flushed slots, every visit
    for (int row = 0; row < 64; row++) begin
      for (int p = 0; p < 5; p++) begin
        if (flush_slot[5 * (row / 4) + p]) begin
          clear_alloc[row][p] = 1'b1;
          if (row_alloc[row][p]) begin
            clear_used[row][row_bank[row][p]] = 1'b1;
          end
        end
      end
    end

    // Read row
    if (read_enable) begin
      clear_alloc[read_row] = '1;
      clear_used[read_row]  = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_alloc <= '0;
      row_used  <= '0;
    end else begin
      row_alloc <= (row_alloc | set_alloc) & ~clear_alloc;
      row_used  <= (row_used  | set_used)  & ~clear_used;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      if (alloc_enable[i]) begin
        row_bank[alloc_row[i]][alloc_position[i]] <= alloc_bank[i];
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [4:0][63:0]  bank_data;

  for (genvar b = 0; b < 5; b++) begin : g_bank
    ram_64x64 u_ram (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_row),
      .rdata_out (bank_data[b]),
      .wclk      (clk),
      .wen_in    (write_enable[b]),
      .waddr_in  (write_address[b]),
      .wdata_in  (write_block[b][63:0]),
      .wmask_in  ({64{1'b1}})
    );
  end

  // Sync headers and written flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_written <= '0;
    end else begin
      for (int b = 0; b < 5; b++) begin
        for (int a = 0; a < 64; a++) begin
          if (read_enable && (read_row == 6'(a))) begin
            bank_written[b][a] <= 1'b0;
          end else if (write_enable[b] && (write_address[b] == 6'(a))) begin
            bank_written[b][a] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      if (write_enable[b]) begin
        bank_header[b][write_address[b]] <= write_block[b][65:64];
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [4:0][2:0]  read_bank;
  logic [4:0][1:0]  read_header;
  logic [4:0]       current_alloc;
  logic [4:0][2:0]  current_bank;

  // Row state of the read row, with this cycle's alloc forwarded
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      current_alloc[p] = row_alloc[read_row][p];
      current_bank[p]  = row_bank[read_row][p];
      for (int j = 0; j < 9; j++) begin
        if (alloc_enable[j] && (alloc_row[j] == read_row) && (alloc_position[j] == 3'(p))) begin
          current_alloc[p] = 1'b1;
          current_bank[p]  = alloc_bank[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_alloc   <= '0;
      read_written <= '0;
      read_bank    <= '0;
      read_header  <= '0;
    end else if (read_enable) begin
      for (int p = 0; p < 5; p++) begin
        read_alloc[p]   <= current_alloc[p];
        read_bank[p]    <= current_bank[p];
        read_written[p] <= bank_written[current_bank[p]][read_row];
        read_header[p]  <= bank_header[current_bank[p]][read_row];
      end
    end else begin
      read_alloc   <= '0;
      read_written <= '0;
    end
  end

  // Permutation crossbar
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      read_block[p] = {read_header[p], bank_data[read_bank[p]]};
    end
  end

endmodule
