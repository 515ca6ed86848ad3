module port_gate (
  input  logic fab_clk,
  input  logic fab_reset_n,
  input  logic core_clk,
  input  logic core_reset_n,
  output logic fab_open,
  output logic fab_open_next,
  output logic fab_logic_rst_n,
  output logic core_logic_rst_n
);

  logic core_request;
  logic closed;
  logic open;
  logic closed_in_core;
  logic core_held;
  logic core_held_in_fab;

  // the handshake synchronizers have no reset of their own because they
  // must keep carrying the request and its answer while either side resets
  sync_bits #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (!core_reset_n),
    .q     (core_request)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_held_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (core_held),
    .q     (core_held_in_fab)
  );

  // fabric side: close, wait for the core to be held, then reopen
  assign fab_open_next = fab_reset_n && !closed && !core_held_in_fab && !core_request;

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      closed <= 1'b1;
      open <= 1'b0;
      fab_logic_rst_n <= 1'b0;
    end else begin
      if (core_request) begin
        closed <= 1'b1;
      end else if (core_held_in_fab) begin
        closed <= 1'b0;
      end
      open <= fab_open_next;
      fab_logic_rst_n <= !closed;
    end
  end

  // fab_reset_n clears the port flag at once, without a fab_clk edge
  assign fab_open = open && fab_reset_n;

  // core side follows the fabric side
  sync_bits #(
    .WIDTH (1)
  ) u_closed_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (closed),
    .q     (closed_in_core)
  );

  always_ff @(posedge core_clk) begin
    core_held <= closed_in_core;
  end

  assign core_logic_rst_n = !core_held;

endmodule
