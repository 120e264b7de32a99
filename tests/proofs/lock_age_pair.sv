// ============================================================================
// lock_age_pair.sv  Lock-age counter beside its surviving mutant
// ============================================================================

// The counter is copied from core_rate_adapter (one client). The mutant
// inverts bit 3 of the settled count, which only the settle compare reads.
module lock_age_pair (
  input  logic clk,
  input  logic rst_n,
  input  logic locked,
  input  logic hold,
  output logic same
);
  logic [3:0] age;
  logic [3:0] age_mutant;
  logic       settled;
  logic       settled_mutant;

  assign settled        = age >= 4'd7;
  assign settled_mutant = age_mutant >= 4'd7;
  assign same           = settled == settled_mutant;

  always_ff @(posedge clk) begin
    if (!rst_n) age <= '0;
    else if (!locked || hold) age <= '0;
    else if (!settled) age <= age + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) age_mutant <= '0;
    else if (!locked || hold) age_mutant <= '0;
    else age_mutant <= settled_mutant ? {~age_mutant[3], age_mutant[2:0]} : age_mutant + 4'd1;
  end
endmodule
