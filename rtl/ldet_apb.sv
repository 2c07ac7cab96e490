// APB3 slave and register file of ldet. We decode and carry out a transfer at the edge that
// ends its setup phase and answer from registers in the access phase, so every transfer takes
// two cycles and no APB input reaches an APB output without a register. The four shadow
// LEVEL registers have no reset, and level, SCALE and LOAD writes are refused while a
// transfer to the core is busy, which keeps them stable while the core may copy them.
module ldet_apb #(
  parameter int ENGINES = 4
) (
  input  logic         clk,
  input  logic         reset,

  // APB3
  input  logic         apb_sel,
  input  logic         apb_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         apb_enable,
  input  logic [11:0]  apb_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // Level transfer
  output logic [127:0] shadow_levels,
  output logic [1:0]   shadow_scale,
  output logic         load_accepted,
  input  logic         transfer_request,
  input  logic         status_busy,
  input  logic         status_core_reset,
  input  logic         status_dropped,
  input  logic         status_loaded,
  input  logic [15:0]  switch_index
);

  localparam logic [2:0]  REGISTER_ID      = 3'd0;
  localparam logic [2:0]  REGISTER_CONTROL = 3'd1;
  localparam logic [2:0]  REGISTER_STATUS  = 3'd2;
  localparam logic [2:0]  REGISTER_SWITCH  = 3'd3;
  localparam logic [15:0] ID_CODE          = 16'h4C44;
  localparam logic [7:0]  VERSION          = 8'h03;

  logic        setup;
  logic        address_valid;
  logic        scale_selected;
  logic [2:0]  register_index;
  logic        refused;
  logic        write_accepted;
  logic [31:0] read_value;

  // End of the setup phase
  // apb_enable is not needed. With apb_ready registered, apb_sel high and apb_ready low can
  // only be a setup phase, and an access phase left open by an APB reset is then answered
  // as a new transfer once the reset ends instead of hanging the bus.
  assign setup = apb_sel && !apb_ready && !reset;

  // Address decode
  // SCALE at 0x020 is the only word mapped above the first eight.
  assign scale_selected = (apb_addr[11:2] == 10'd8);
  assign address_valid = (apb_addr[11:5] == 7'd0) || scale_selected;
  assign register_index = apb_addr[4:2];

  // Refused transfers
  always_comb begin
    refused = 1'b0;
    if (!address_valid) begin
      refused = 1'b1;
    end else if (apb_write && scale_selected) begin
      refused = status_busy;
    end else if (apb_write) begin
      case (register_index)
        REGISTER_CONTROL: refused = apb_wdata[0] && (status_busy || status_core_reset);
        REGISTER_ID,
        REGISTER_STATUS,
        REGISTER_SWITCH:  refused = 1'b1;
        default:          refused = status_busy;
      endcase
    end
  end

  assign write_accepted = setup && apb_write && !refused;
  assign load_accepted = write_accepted && (register_index == REGISTER_CONTROL) && apb_wdata[0];

  // Shadow level registers
  for (genvar m = 0; m < 4; m++) begin : g_level
    always_ff @(posedge clk) begin
      if (write_accepted && (register_index == 3'(4 + m))) begin
        shadow_levels[32*m +: 32] <= apb_wdata;
      end
    end
  end

  // Shadow scale register
  // An APB reset clears it only once the request has fallen, because the core may still copy
  // the set for two core edges after the request falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      if (!transfer_request) begin
        shadow_scale <= 2'd0;
      end
    end else if (write_accepted && scale_selected) begin
      shadow_scale <= apb_wdata[1:0];
    end
  end

  // Read data
  always_comb begin
    if (scale_selected) begin
      read_value = {30'd0, shadow_scale};
    end else begin
      case (register_index)
        REGISTER_ID:     read_value = {ID_CODE, VERSION, 8'(ENGINES)};
        REGISTER_STATUS: read_value = {28'd0, status_loaded, status_dropped, status_core_reset, status_busy};
        REGISTER_SWITCH: read_value = {16'd0, switch_index};
        3'd4:            read_value = shadow_levels[31:0];
        3'd5:            read_value = shadow_levels[63:32];
        3'd6:            read_value = shadow_levels[95:64];
        3'd7:            read_value = shadow_levels[127:96];
        default:         read_value = 32'd0;
      endcase
    end
  end

  // Access phase response
  always_ff @(posedge clk) begin
    if (reset) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      apb_ready <= setup;
      apb_slverr <= setup && refused;
      apb_rdata <= (setup && !apb_write && !refused) ? read_value : 32'd0;
    end
  end

endmodule
