// ============================================================================
// dmp_top_ahb.svh  AHB-Lite master and register programming
// ============================================================================

// ============================================================================
// Register map
// ============================================================================

localparam logic [11:0] REG_ID          = 12'h000;
localparam logic [11:0] REG_CTRL        = 12'h004;
localparam logic [11:0] REG_STATUS      = 12'h008;
localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
localparam logic [11:0] REG_LANE_ENABLE = 12'h014;
localparam logic [11:0] REG_THRESH      = 12'h020;
localparam logic [11:0] REG_BIP_COUNT   = 12'h040;
localparam logic [11:0] REG_CM_ERR      = 12'h060;
localparam logic [11:0] REG_UNDERFLOW   = 12'h064;
localparam logic [11:0] REG_INSERT      = 12'h068;
localparam logic [11:0] REG_DELETE      = 12'h06C;
localparam logic [11:0] REG_TSMAP       = 12'h100;
localparam logic [11:0] REG_CALA        = 12'h200;
localparam logic [11:0] REG_CALB        = 12'h300;

localparam logic [31:0] ID_VALUE        = 32'h444D_5001;
localparam logic [31:0] CTRL_ENABLE     = 32'h1;
localparam logic [31:0] CTRL_SWITCH     = 32'h2;
localparam logic [31:0] CTRL_APPLY      = 32'h4;

// ============================================================================
// Bus cycles
// ============================================================================

// The bench is the only other bus agent, so HREADY follows the slave's
// HREADYOUT only while a data phase to the slave is open
bit ahb_data_phase;

assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

// Outputs are judged from the second edge of each reset, once its first edge
// has acted, up to the edge that ends it
bit hresetn_sampled_low = 1'b0;
bit first_cycle_address = 1'b0;

always @(posedge hclk) begin
  if (hresetn_sampled_low) begin
    if (!ahb_hreadyout)
      check_fail("ahb_hreadyout low in reset");
    if (ahb_hresp)
      check_fail("ahb_hresp high in reset");
    if (ahb_irq)
      check_fail("ahb_irq high in reset");
    if (hresetn && ahb_hsel && ahb_htrans[1] && ahb_hready)
      first_cycle_address = 1'b1;
  end
  hresetn_sampled_low = !hresetn;
end

// The bench drives the bus at falling edges and judges HREADY and HREADYOUT
// just before the rising edge that samples them, so no bus signal changes at
// a rising edge and a reset asserted inside a cycle is seen
localparam real AHB_JUDGE = HCLK_PERIOD / 2.0 - 0.1;

task automatic ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size);
  @(negedge hclk);
  ahb_address_now(write, address, size);
endtask

// Address phase from the current falling edge
task automatic ahb_address_now(input bit write, input logic [11:0] address, input logic [2:0] size);
  ahb_hsel   = 1'b1;
  ahb_htrans = 2'b10;
  ahb_hwrite = write;
  ahb_haddr  = address;
  ahb_hsize  = size;
  #(AHB_JUDGE);
  while (!ahb_hready) begin
    @(negedge hclk);
    #(AHB_JUDGE);
  end
  @(posedge hclk);
  @(negedge hclk);
  ahb_hsel       = 1'b0;
  ahb_htrans     = 2'b00;
  ahb_data_phase = 1'b1;
endtask

task automatic ahb_data(input logic [31:0] write_data, output logic [31:0] read_data, output bit error);
  ahb_hwdata = write_data;
  #(AHB_JUDGE);
  while (!ahb_hreadyout) begin
    @(negedge hclk);
    #(AHB_JUDGE);
  end
  read_data = ahb_hrdata;
  error     = ahb_hresp;
  @(posedge hclk);
  @(negedge hclk);
  ahb_data_phase = 1'b0;
endtask

task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
  ahb_address(write, address, size);
  ahb_data(write_data, read_data, error);
endtask

task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
  logic [31:0] unused;
  bit          error;

  ahb_transfer(1'b1, address, value, 3'd2, unused, error);
  if (error)
    check_fail($sformatf("write of %h to %h got ERROR", value, address));
endtask

// Called just after a transfer has returned, so that exactly idle_cycles
// cycles pass between its completing edge and this write's address phase
task automatic reg_write_after(input int idle_cycles, input logic [11:0] address, input logic [31:0] value);
  logic [31:0] unused;
  bit          error;

  repeat (idle_cycles)
    @(negedge hclk);
  ahb_address_now(1'b1, address, 3'd2);
  ahb_data(value, unused, error);
  if (error)
    check_fail($sformatf("write of %h to %h got ERROR", value, address));
endtask

task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
  bit error;

  ahb_transfer(1'b0, address, 32'h0, 3'd2, value, error);
  if (error)
    check_fail($sformatf("read of %h got ERROR", address));
endtask

task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
  logic [31:0] value;

  reg_read(address, value);
  if ((value & mask) != (expected & mask))
    check_fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
endtask

// ============================================================================
// Configuration
// ============================================================================

int cfg_ts      [80];
int cfg_cal     [80];
int cfg_insert  [8];
int cfg_delete  [8];

function automatic logic [31:0] map_word(int map [80], int w);
  logic [31:0] word;

  word = 32'h0;
  for (int j = 0; j < 8; j++)
    if (map[8 * w + j] >= 0)
      word[4 * j +: 4] = {1'b1, 3'(map[8 * w + j])};
  return word;
endfunction

// Register words of a bring-up, encoded from the configuration unless the
// caller has loaded its own
logic [31:0] bring_up_thresh   [8];
logic [31:0] bring_up_tsmap    [10];
logic [31:0] bring_up_calendar [10];

function automatic void encode_bring_up();
  for (int c = 0; c < 8; c++)
    bring_up_thresh[c] = {7'b0, 9'(cfg_delete[c]), 7'b0, 9'(cfg_insert[c])};
  for (int w = 0; w < 10; w++) begin
    bring_up_tsmap[w] = map_word(cfg_ts, w);
    bring_up_calendar[w] = map_word(cfg_cal, w);
  end
endfunction

task automatic wait_ctrl_clear(input logic [31:0] bit_mask, input string what);
  logic [31:0] value;
  int          polls;

  polls = 0;
  do begin
    reg_read(REG_CTRL, value);
    polls++;
  end while ((value & bit_mask) != 0 && polls < 2000);
  if ((value & bit_mask) != 0)
    check_fail($sformatf("%s did not complete", what));
endtask

task automatic write_calendar(input int active, input int map [80]);
  logic [11:0] base;

  base = (active == 0) ? REG_CALB : REG_CALA;
  for (int w = 0; w < 10; w++)
    reg_write(base + 12'(4 * w), map_word(map, w));
endtask

task automatic write_inactive_calendar(input int map [80]);
  logic [31:0] status;

  reg_read(REG_STATUS, status);
  write_calendar(int'(status[24]), map);
endtask

// Apply the TS map, thresholds and the inactive calendar, with a switch to
// it in the same write when requested
task automatic apply_config(input bit with_switch, input bit expect_ok);
  logic [31:0] status;
  logic [31:0] request;
  int          active;

  reg_read(REG_STATUS, status);
  active = int'(status[24]);
  write_calendar(active, cfg_cal);

  // The core's inactive copy is not read before the switch, so the checker
  // takes the new map now
  if (expect_ok)
    for (int s = 0; s < 80; s++)
      cal_core[1 - active][s] = cfg_cal[s];

  request = with_switch ? (CTRL_ENABLE | CTRL_APPLY | CTRL_SWITCH) : (CTRL_ENABLE | CTRL_APPLY);
  reg_write(REG_CTRL, request);
  wait_ctrl_clear(CTRL_APPLY | CTRL_SWITCH, with_switch ? "apply and switch" : "apply");
  reg_read(REG_STATUS, status);
  if (status[27] == expect_ok)
    check_fail($sformatf("apply: cfg_error is %0d", status[27]));
  if (expect_ok && with_switch && int'(status[24]) == active)
    check_fail("active calendar did not change after the switch");
endtask

// Line generator follows the register map from its next frame
function automatic void line_follow_map();
  for (int t = 0; t < 80; t++)
    ts_client_next[t] = cfg_ts[t];
  ts_map_pending = 1'b1;
endfunction

// Program the map into both calendars, so the one in use is right after any reset
task automatic program_all();
  for (int w = 0; w < 10; w++)
    reg_write(REG_TSMAP + 12'(4 * w), map_word(cfg_ts, w));
  for (int c = 0; c < 8; c++)
    reg_write(REG_THRESH + 12'(4 * c), {7'b0, 9'(cfg_delete[c]), 7'b0, 9'(cfg_insert[c])});
  apply_config(1'b1, 1'b1);
  line_follow_map();
  apply_config(1'b0, 1'b1);
endtask
