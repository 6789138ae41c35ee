// Configuration packet decoder for port 0 with the control registers and operation injection.
module frm_config_decoder
  import frm_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // packets from port 0
  input  logic                packet_accept,
  input  logic                packet_open,               // port 0's registered ready
  input  logic [DESC_W-1:0]   packet_data,
  output logic                config_free,

  // injection into the port streams
  output logic [PORTS-1:0]    inject_valid,
  output logic [DESC_W-1:0]   inject_data,
  input  logic [PORTS-1:0]    inject_taken,

  // tenant response reservations
  input  logic [PORTS-1:0]    tenant_reservable,
  output logic [PORTS-1:0]    tenant_reserve,

  input  logic [PORTS*32-1:0] drops,

  // register responses
  output logic                response_valid,
  output logic [63:0]         response_data,
  input  logic                response_grant,

  // broadcast parameters
  output logic [CFG_W-1:0]    cfg_params,
  output logic                cfg_update                 // parameters changed or reset
);

  // PACKET REGISTER
  logic packet_valid;
  logic [DESC_W-1:0] packet;
  logic packet_clk;

  // Port 0's ready is high only while no packet is held: an accepted packet closes the ready at the edge
  // that sets packet_valid, and config_free keeps it closed until the packet is answered or injected. The
  // register therefore follows the pins on every ready cycle and holds the accepted packet, and the gate
  // opens on a register alone, with no path from the pins.
  frm_clock_gate u_packet_gate (
    .clk        (clk),
    .enable     (packet_open),
    .test_enable(scan_en),
    .gated_clk  (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet <= packet_data;
  end

  // DECODE
  logic [3:0] opcode;
  logic [1:0] target_port;
  logic [7:0] address;
  logic [31:0] write_value;
  logic is_read;
  logic is_write;
  logic is_operation;
  logic is_tenant;
  logic answer;
  logic [31:0] drop_word;
  logic read_taken;                                      // drop_word belongs to the held packet
  logic injected;

  assign opcode = packet[C_OP_HI:C_OP_LO];
  assign target_port = packet[C_PORT_HI:C_PORT_LO];
  assign address = packet[C_ADDR_HI:C_ADDR_LO];
  assign write_value = packet[C_DATA_HI:C_DATA_LO];
  assign is_read = (opcode == OP_REG_READ);
  assign is_write = (opcode == OP_REG_WRITE);
  assign is_tenant = (opcode == OP_TENANT_READ) || (opcode == OP_TENANT_CLEAR);
  assign is_operation = (opcode == OP_FLOW_READ) || (opcode == OP_FLOW_WRITE) || (opcode == OP_FLOW_CLEAR) || is_tenant;
  assign answer = packet_valid && read_taken && !is_operation && !response_valid;
  assign injected = |inject_taken;

  for (genvar port = 0; port < PORTS; port++) begin : g_inject
    assign inject_valid[port] = packet_valid && is_operation && (target_port == 2'(port)) && (!is_tenant || tenant_reservable[port]);
    assign tenant_reserve[port] = inject_taken[port] && is_tenant;
  end

  assign inject_data = packet;
  assign config_free = !packet_valid && (&tenant_reservable);

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
    end else if (packet_accept) begin
      packet_valid <= 1'b1;
    end else if (answer || injected) begin
      packet_valid <= 1'b0;
    end
  end

  // DROP COUNTER WORD
  // The four ports' drop counters lie across the die. The word that the packet's address selects is taken
  // into a register here in the cycle after the packet, and the decoder answers a cycle later, so that the
  // counters' wires and the read multiplexer lie in different cycles.
  always_ff @(posedge clk) begin
    drop_word <= drops[32*address[1:0] +: 32];
  end

  // Port 0's ready is registered and closed while a packet is held, so the next packet is accepted two
  // cycles after the answer at the earliest, and read_taken is low again by the cycle it is held.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= packet_valid;
    end
  end

  // REGISTERS
  logic [2:0] control;                                   // rtt, rate, loss enables
  logic [4:0] period_shift;
  logic [3:0] gain_shift;
  logic [2:0] len_shift;
  logic [RATE_W-1:0] rate_high;
  logic [RATE_W-1:0] rate_low;
  logic [1:0] rtt_var_shift;
  logic [31:0] scratch;
  logic [4:0] period_written;                             // longest period taken
  logic register_write;
  logic register_clk;

  assign period_written = (write_value[4:0] > DECAY_PERIOD_MAX) ? DECAY_PERIOD_MAX : write_value[4:0];
  assign register_write = answer && is_write;

  frm_clock_gate u_register_gate (
    .clk        (clk),
    .enable     (reset || register_write),
    .test_enable(scan_en),
    .gated_clk  (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (reset) begin
      control <= '0;
      period_shift <= DECAY_PERIOD_RESET;
      gain_shift <= DECAY_GAIN_RESET;
      len_shift <= DECAY_LEN_RESET;
      rate_high <= '1;
      rate_low <= '0;
      rtt_var_shift <= RTT_VAR_SHIFT_RESET;
      scratch <= '0;
    end else begin
      case (address)
        REG_CTRL: control <= write_value[2:0];
        REG_DECAY: begin
          period_shift <= period_written;
          gain_shift <= write_value[11:8];
          len_shift <= write_value[18:16];
        end
        REG_RATE_HI: rate_high <= write_value[RATE_W-1:0];
        REG_RATE_LO: rate_low <= write_value[RATE_W-1:0];
        REG_RTT: rtt_var_shift <= write_value[1:0];
        REG_SCRATCH: scratch <= write_value;
        default: ;
      endcase
    end
  end

  // READ VALUES
  // A write answers with the register's contents after the write, so reserved bits read 0 and read-only registers return their value.
  logic [31:0] read_value;
  logic [31:0] written_value;
  logic known_address;
  logic writable;

  always_comb begin
    read_value = '0;
    written_value = '0;
    known_address = 1'b1;
    writable = 1'b1;
    case (address)
      REG_IDENT: begin
        read_value = IDENT_VALUE;
        written_value = IDENT_VALUE;
        writable = 1'b0;
      end
      REG_CTRL: begin
        read_value[2:0] = control;
        written_value[2:0] = write_value[2:0];
      end
      REG_DECAY: begin
        read_value[4:0] = period_shift;
        read_value[11:8] = gain_shift;
        read_value[18:16] = len_shift;
        written_value[4:0] = period_written;
        written_value[11:8] = write_value[11:8];
        written_value[18:16] = write_value[18:16];
      end
      REG_RATE_HI: begin
        read_value[RATE_W-1:0] = rate_high;
        written_value[RATE_W-1:0] = write_value[RATE_W-1:0];
      end
      REG_RATE_LO: begin
        read_value[RATE_W-1:0] = rate_low;
        written_value[RATE_W-1:0] = write_value[RATE_W-1:0];
      end
      REG_RTT: begin
        read_value[1:0] = rtt_var_shift;
        written_value[1:0] = write_value[1:0];
      end
      REG_SCRATCH: begin
        read_value = scratch;
        written_value = write_value;
      end
      REG_DROPS0, REG_DROPS0 + 8'd1, REG_DROPS0 + 8'd2, REG_DROPS0 + 8'd3: begin
        read_value = drop_word;
        written_value = read_value;
        writable = 1'b0;
      end
      default: known_address = 1'b0;
    endcase
  end

  // RESPONSE
  logic [1:0] status;
  logic [31:0] response_value;

  always_comb begin
    status = STATUS_OK;
    response_value = '0;
    if (!is_read && !is_write) begin
      status = STATUS_OPCODE;
    end else if (!known_address) begin
      status = STATUS_ADDRESS;
    end else if (is_write) begin
      response_value = writable ? written_value : read_value;
    end else begin
      response_value = read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else if (answer) begin
      response_valid <= 1'b1;
    end else if (response_grant) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      response_data <= '0;
      response_data[E_KIND_HI:E_KIND_LO] <= EVT_RESPONSE;
      response_data[E_PORT_HI:E_PORT_LO] <= target_port;
      response_data[E_TAG_HI:E_TAG_LO] <= packet[C_TAG_HI:C_TAG_LO];
      response_data[E_STATUS_HI:E_STATUS_LO] <= status;
      response_data[31:0] <= response_value;
    end
  end

  // PARAMETERS
  config_t parameters;

  assign parameters.loss_enable = control[0];
  assign parameters.rate_enable = control[1];
  assign parameters.rtt_enable = control[2];
  assign parameters.period_shift = period_shift;
  assign parameters.gain_shift = gain_shift;
  assign parameters.len_shift = len_shift;
  assign parameters.rate_high = rate_high;
  assign parameters.rate_low = rate_low;
  assign parameters.rtt_var_shift = rtt_var_shift;
  assign cfg_params = parameters;

  always_ff @(posedge clk) begin
    cfg_update <= reset || register_write;
  end

endmodule
