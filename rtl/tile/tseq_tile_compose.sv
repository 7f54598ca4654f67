// Tile compose: joins the four per-sample maps into the tile map. Samples 0 and 1, and
// samples 2 and 3, are composed at stage 5, and the two pairs at stage 6, which drives
// map_out. Both stages load only for a valid group, so map_out holds between valid groups.
module tseq_tile_compose
  import tseq_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset_n,
  input  logic [TILE_SAMPLES*NUM_STATES*(STATE_BITS+1)-1:0] sample_map,
  input  logic sample_map_valid,
  output logic [TILE_MAP_BITS-1:0] map_out
);

  localparam int SAMPLE_MAP_BITS = NUM_STATES * (STATE_BITS + 1);
  localparam int PAIR_MAP_BITS = NUM_STATES * (STATE_BITS + 2);

  logic [2*PAIR_MAP_BITS-1:0] pair_map_next;
  logic [2*PAIR_MAP_BITS-1:0] pair_map;
  logic pair_map_valid;
  logic [TILE_MAP_BITS-1:0] tile_map_next;
  logic pair_clk;
  logic tile_clk;

  // Sample pairs
  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    tseq_compose #(
      .INDEX_BITS(0)
    ) u_compose (
      .earlier_map (sample_map[(2*pair)*SAMPLE_MAP_BITS +: SAMPLE_MAP_BITS]),
      .later_map   (sample_map[(2*pair + 1)*SAMPLE_MAP_BITS +: SAMPLE_MAP_BITS]),
      .composed_map(pair_map_next[pair*PAIR_MAP_BITS +: PAIR_MAP_BITS])
    );
  end

  // Stage 5
  tseq_clock_gate u_pair_gate (
    .clk      (clk),
    .enable   (sample_map_valid),
    .scan_en  (scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_map <= pair_map_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_map_valid <= 1'b0;
    end else begin
      pair_map_valid <= sample_map_valid;
    end
  end

  // Tile map
  tseq_compose #(
    .INDEX_BITS(1)
  ) u_map_compose (
    .earlier_map (pair_map[0 +: PAIR_MAP_BITS]),
    .later_map   (pair_map[PAIR_MAP_BITS +: PAIR_MAP_BITS]),
    .composed_map(tile_map_next)
  );

  // Stage 6
  tseq_clock_gate u_tile_gate (
    .clk      (clk),
    .enable   (pair_map_valid),
    .scan_en  (scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    map_out <= tile_map_next;
  end

endmodule
