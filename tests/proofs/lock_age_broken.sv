// ============================================================================
// lock_age_broken.sv  Lock-age counter beside a mutant that changes settling
// ============================================================================

// Seen failing: bit 3 inverted in the incremented count moves the settle cycle
module lock_age_broken (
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
    else if (!settled_mutant) age_mutant <= (age_mutant + 4'd1) ^ 4'b1000;
  end
endmodule
