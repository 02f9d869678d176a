// Ring node: flit pass and response, ring registers and the core handshakes.
module spc_ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_flit,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_flit,
  input  logic [6:0]  ring_node_id,
  input  logic [1:0]  parity_errors,
  output logic        inject_armed,
  input  logic        inject_taken,
  input  logic [2:0]  protocol_errors
);

  localparam logic [6:0] ADDRESS_CONFIG = 7'h00;
  localparam logic [6:0] ADDRESS_ERRORS = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;

  // RING INPUT REGISTERS
  logic        in_valid;
  logic [47:0] in_flit;
  logic [6:0]  node_id;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_flit <= ring_in_flit;
    node_id <= ring_node_id;
  end

  // REQUEST DECODE
  logic [1:0]  in_kind;
  logic [6:0]  in_node;
  logic [6:0]  in_address;
  logic [1:0]  write_data;
  logic        request_here;
  logic        write_config;

  assign in_kind = in_flit[47:46];
  assign in_node = in_flit[45:39];
  assign in_address = in_flit[38:32];
  assign write_data = in_flit[1:0];

  assign request_here = in_valid & ~in_kind[1] & (in_node == node_id);
  assign write_config = request_here & in_kind[0] & (in_address == ADDRESS_CONFIG);

  // CONFIG REGISTER
  logic [1:0] configuration;
  logic [1:0] configuration_next;

  assign configuration_next = write_config ? write_data : configuration;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      configuration <= '0;
    end else begin
      configuration <= configuration_next;
    end
  end

  // RESPONSE
  logic [33:0] snapshot;
  logic [31:0] register_data;

  always_comb begin
    case (in_address)
      ADDRESS_CONFIG: register_data = {30'd0, configuration_next};
      ADDRESS_ERRORS: register_data = snapshot[31:0];
      ADDRESS_STATUS: register_data = {30'd0, snapshot[33:32]};
      default:        register_data = '0;
    endcase
  end

  // RING OUTPUT REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_here) begin
      ring_out_flit <= {1'b1, in_kind[0], node_id, in_address, register_data};
    end else begin
      ring_out_flit <= in_flit;
    end
  end

  // CONFIGURATION HANDSHAKE
  // A transfer starts after every ring reset, after every CONFIG write and
  // whenever the core copy is seen invalid, once the previous one has ended.
  logic       config_request;
  logic [1:0] config_data;
  logic       config_dirty;
  logic       config_acknowledge;
  logic       config_acknowledge_seen;
  logic       config_valid;
  logic       config_valid_seen;
  logic       config_start;

  spc_sync #(
    .WIDTH (1)
  ) u_config_acknowledge_sync (
    .clk (ring_clk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_seen)
  );

  spc_sync #(
    .WIDTH (1)
  ) u_config_valid_sync (
    .clk (ring_clk),
    .d   (config_valid),
    .q   (config_valid_seen)
  );

  assign config_start = ~config_request & ~config_acknowledge_seen & (config_dirty | ~config_valid_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_request <= 1'b0;
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= (config_dirty | write_config) & ~config_start;
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_seen) begin
        config_request <= 1'b0;
      end
    end
  end

  // The data register has no reset, so a ring reset cannot change it under
  // the core's capture flops while the request is still seen high there.
  always_ff @(posedge ring_clk) begin
    if (config_start & ~ring_reset) begin
      config_data <= configuration_next;
    end
  end

  // SNAPSHOT HANDSHAKE
  logic        snapshot_request;
  logic        snapshot_request_seen;
  logic        snapshot_acknowledge;
  logic [33:0] snapshot_data;

  spc_sync #(
    .WIDTH (1)
  ) u_snapshot_request_sync (
    .clk (ring_clk),
    .d   (snapshot_request),
    .q   (snapshot_request_seen)
  );

  // While the core's configuration-valid flag is seen low, the core is in
  // reset or has not yet taken the resent configuration, and the snapshot
  // holds the core's reset values (0). A capture of an older snapshot that
  // lands on such an edge is dropped, so no count from before a core reset
  // survives it (finding V1).
  //
  // After a ring reset the node acknowledges, without capturing, a request
  // that it already sees, since that snapshot may have been loaded long
  // before the reset ended; the first capture is of a request raised after
  // the node was seen idle (finding V2).
  logic snapshot_stale;
  logic snapshot_capture;

  assign snapshot_capture = snapshot_request_seen & ~snapshot_acknowledge & ~snapshot_stale;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_acknowledge <= 1'b0;
      snapshot_stale <= 1'b1;
      snapshot <= '0;
    end else begin
      snapshot_acknowledge <= snapshot_request_seen;
      snapshot_stale <= snapshot_stale & snapshot_request_seen;
      if (~config_valid_seen) begin
        snapshot <= '0;
      end else if (snapshot_capture) begin
        snapshot <= snapshot_data;
      end
    end
  end

  // CORE SIDE
  spc_ring_core u_core (
    .clk                  (clk),
    .reset                (reset),
    .config_request       (config_request),
    .config_data          (config_data),
    .config_acknowledge   (config_acknowledge),
    .config_valid         (config_valid),
    .snapshot_request     (snapshot_request),
    .snapshot_data        (snapshot_data),
    .snapshot_acknowledge (snapshot_acknowledge),
    .parity_errors        (parity_errors),
    .protocol_errors      (protocol_errors),
    .inject_armed         (inject_armed),
    .inject_taken         (inject_taken)
  );

endmodule
