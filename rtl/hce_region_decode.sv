// Region decode: base-and-mask match over A[51:6], lowest enabled match wins
module hce_region_decode
  import hce_pkg::*;
(
  input  logic [ADDR_W-1:0]              addr,
  input  logic [REGIONS-1:0]             region_enable,
  input  logic [REGIONS-1:0][ADDR_W-1:0] region_base,
  input  logic [REGIONS-1:0][ADDR_W-1:0] region_mask,
  output logic [2:0]                     region,
  output logic                           no_match
);

  logic [REGIONS-1:0] hit;

  // per-region compare
  for (genvar index = 0; index < REGIONS; index++) begin : g_region
    assign hit[index] = region_enable[index] && (((addr ^ region_base[index]) & region_mask[index]) == '0);
  end

  // lowest matching region
  always_comb begin
    region = '0;
    for (int index = REGIONS - 1; index >= 0; index--) begin
      if (hit[index]) begin
        region = 3'(index);
      end
    end
  end

  assign no_match = hit == '0;

endmodule
