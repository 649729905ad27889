// Clamp enables and the reset of the switched domain.
module mre_iso_ctrl #(
  parameter int MIRROR_REPLICAS = 7,
  parameter int RELEASE_CYCLES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,          // synchronized main reset, asserted asynchronously
  input  logic                       host_clk,
  input  logic                       host_rst_n,

  // POWER SEQUENCER
  input  logic                       pwr_iso_en,
  input  logic                       pwr_sw_rst_n,

  // CLAMP ENABLES
  output logic [MIRROR_REPLICAS-1:0] open_mirror,
  output logic                       open_status,
  output logic                       open_host,

  // SWITCHED DOMAIN
  input  logic                       sw_ready,       // after its clamp
  output logic                       sw_rst_n,
  output logic                       switched_up
);

  logic [MIRROR_REPLICAS-1:0] open_mirror_q;
  logic                       open_status_q;
  logic                       pwr_sw_rst_q;
  logic                       hold;
  logic [RELEASE_CYCLES-1:0]  release_q;

  // OPEN STATE
  // Each replica samples the pin itself and drives one stretch of the clamp strip. Every replica has its own
  // process marked keep, because synthesis merges registers with the same input otherwise.
  for (genvar replica = 0; replica < MIRROR_REPLICAS; replica++) begin : g_open_mirror
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        open_mirror_q[replica] <= 1'b0;
      else
        open_mirror_q[replica] <= ~pwr_iso_en;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      open_status_q <= 1'b0;
    else
      open_status_q <= ~pwr_iso_en;
  end

  assign open_mirror = open_mirror_q;
  assign open_status = open_status_q;

  // HOST CLAMP ENABLE
  mre_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_host_open_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (open_status_q),
    .q     (open_host)
  );

  // SWITCHED RESET
  always_ff @(posedge clk) begin
    pwr_sw_rst_q <= pwr_sw_rst_n;
  end

  // The pin itself joins the hold, so the domain enters reset at the edge that closes the mirror clamps,
  // ahead of the punt clamps. The registered state alone would leave the first clamped cycle out of reset,
  // and the partition would hand its word to a closed clamp.
  assign hold = ~pwr_sw_rst_q | ~open_status_q | pwr_iso_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_q <= '0;
    else if (hold)
      release_q <= '0;
    else
      release_q <= {release_q[RELEASE_CYCLES-2:0], 1'b1};
  end

  assign sw_rst_n = release_q[RELEASE_CYCLES-1];

  // A beat or request registered now is taken by the partition only if its reset stays released
  // at the next edge, so the gate looks at the next state of the chain.
  assign switched_up = sw_ready & ~hold & release_q[RELEASE_CYCLES-2];

endmodule
