// ===========================================================================
// cls_crossbar.sv
// Table map, slice arbiters and crossbar registers
// ===========================================================================

module cls_crossbar (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [cls_pkg::PORTS-1:0]         head_valid,
  input  logic [cls_pkg::PORTS-1:0][119:0]  head_key,
  input  logic [cls_pkg::PORTS-1:0][15:0]   head_table,
  output logic [cls_pkg::PORTS-1:0]         pop,
  input  logic [cls_pkg::SLICES-1:0]        slice_closing,
  input  logic                              map_write,
  input  logic [3:0]                        map_table,
  input  logic [2:0]                        map_slice,
  output logic [cls_pkg::SLICES-1:0]        lk_valid,
  output logic [cls_pkg::SLICES-1:0][107:0] lk_key,
  output logic [cls_pkg::SLICES-1:0][11:0]  lk_tag,
  output logic [cls_pkg::SLICES-1:0][1:0]   lk_port,
  input  logic                              test_mode
);

  localparam int PORTS  = cls_pkg::PORTS;
  localparam int SLICES = cls_pkg::SLICES;

  logic [15:0][SLICES-1:0]      table_map;
  logic [PORTS-1:0][121:0]      lane;
  logic [SLICES-1:0][PORTS-1:0] grant;

  // ---------------------------------------------------------------------------
  // Table map
  // ---------------------------------------------------------------------------

  // Each entry holds its slice one-hot. With the head's table also one-hot,
  // a request is a single AND-OR of 16 terms.
  for (genvar t = 0; t < 16; t++) begin : g_map
    logic              map_clk;
    logic [SLICES-1:0] slice_onehot;

    cls_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || (map_write && map_slice < 3'(SLICES) && map_table == 4'(t))),
      .test_mode (test_mode),
      .gated_clk (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (rst) begin
        slice_onehot <= SLICES'(1) << (t % SLICES);
      end else begin
        slice_onehot <= SLICES'(1) << map_slice;
      end
    end

    assign table_map[t] = slice_onehot;
  end

  // Lane layout matches the crossbar register {lk_key, lk_tag, lk_port}
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign lane[p] = {head_key[p][119:116], head_key[p][103:0], head_key[p][115:104], 2'(p)};
  end

  always_comb begin
    pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      pop = pop | grant[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Per-slice arbiter and crossbar register
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [15:0]      tables;
    logic [PORTS-1:0] request;
    logic [PORTS-1:0] slice_grant;
    logic [1:0]       pointer;
    logic [1:0]       granted_port;
    logic [121:0]     selected;

    for (genvar t = 0; t < 16; t++) begin : g_table
      assign tables[t] = table_map[t][s];
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_request
      assign request[p] = head_valid[p] & (|(head_table[p] & tables)) & ~slice_closing[s];
    end

    // A port wins when no port ahead of it in the round-robin order requests.
    // The order comes from the pointer register alone, so it is ready before
    // the requests arrive.
    for (genvar p = 0; p < PORTS; p++) begin : g_grant
      logic [PORTS-1:0] ahead;

      for (genvar q = 0; q < PORTS; q++) begin : g_ahead
        assign ahead[q] = (2'(q) - pointer) < (2'(p) - pointer);
      end

      assign slice_grant[p] = request[p] & ~|(request & ahead);
    end

    assign grant[s]     = slice_grant;
    assign granted_port = {slice_grant[3] | slice_grant[2], slice_grant[3] | slice_grant[1]};

    always_comb begin
      selected = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (slice_grant[p]) begin
          selected = selected | lane[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lk_valid[s] <= 1'b0;
        pointer     <= 2'd0;
      end else begin
        lk_valid[s] <= |slice_grant;
        if (|slice_grant) begin
          pointer <= granted_port + 2'd1;
        end
      end
    end

    // No load enable, so the grant reaches only the AND-OR select. The bus
    // reads zero while the slice is idle.
    always_ff @(posedge clk) begin
      {lk_key[s], lk_tag[s], lk_port[s]} <= selected;
    end
  end

endmodule
