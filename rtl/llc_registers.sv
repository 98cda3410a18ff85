// Configuration and error counters in the core domain.
// A register access arrives as a four-phase request from the clk_reg side. The
// request is synchronized, and on its rising edge the held address and data
// (stable for the whole handshake) are used for one read or write. The
// acknowledge follows one cycle later and falls one cycle after the request.
// The handshake is reset with the register port, not with the core, so a core
// reset never repeats an access or drops an acknowledge. An access whose request
// rises during a core reset waits until the reset is released.
module llc_registers #(
  parameter int NUM_CLASSES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_reg_core_n,

  input  logic        request,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  input  logic        tag_ce_lookup,
  input  logic        tag_ue_lookup,
  input  logic        data_ce_read,
  input  logic        data_ue_read,
  input  logic [79:0] quota,

  output logic [31:0] halve_interval,
  output logic        halve_restart,
  output logic [6:0]  inject_tag,
  output logic [7:0]  inject_data
);

  localparam logic [15:0] ADDR_BANK_ID        = 16'h0000;
  localparam logic [15:0] ADDR_HALVE_INTERVAL = 16'h0004;
  localparam logic [15:0] ADDR_ERROR_INJECT   = 16'h0008;
  localparam logic [15:0] ADDR_ERROR_STATUS   = 16'h000C;
  localparam logic [15:0] ADDR_TAG_CE_COUNT   = 16'h0010;
  localparam logic [15:0] ADDR_TAG_UE_COUNT   = 16'h0014;
  localparam logic [15:0] ADDR_DATA_CE_COUNT  = 16'h0018;
  localparam logic [15:0] ADDR_DATA_UE_COUNT  = 16'h001C;
  localparam logic [31:0] BANK_ID             = {16'd128, 8'd16, 8'(NUM_CLASSES)};
  localparam logic [31:0] HALVE_RESET         = 32'd500000;

  // Request synchronizer and edge detect
  logic request_sync;
  logic request_seen;
  logic access;

  llc_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_reg_core_n),
    .d     (request),
    .q     (request_sync)
  );

  // While the core is in reset a new request is not marked as seen, so that it
  // is performed once after the release.
  always_ff @(posedge clk_core) begin
    if (!rst_reg_core_n) begin
      request_seen <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_sync && (request_seen || rst_core_n);
      acknowledge  <= request_seen;
    end
  end

  assign access = request_sync && !request_seen && rst_core_n;

  // Write strobes
  logic write_access;
  logic write_halve;
  logic write_inject;
  logic write_status;
  logic write_tag_ce;
  logic write_tag_ue;
  logic write_data_ce;
  logic write_data_ue;

  assign write_access  = access && hold_write;
  assign write_halve   = write_access && (hold_addr == ADDR_HALVE_INTERVAL);
  assign write_inject  = write_access && (hold_addr == ADDR_ERROR_INJECT);
  assign write_status  = write_access && (hold_addr == ADDR_ERROR_STATUS);
  assign write_tag_ce  = write_access && (hold_addr == ADDR_TAG_CE_COUNT);
  assign write_tag_ue  = write_access && (hold_addr == ADDR_TAG_UE_COUNT);
  assign write_data_ce = write_access && (hold_addr == ADDR_DATA_CE_COUNT);
  assign write_data_ue = write_access && (hold_addr == ADDR_DATA_UE_COUNT);

  // Configuration
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      halve_interval <= HALVE_RESET;
      halve_restart  <= 1'b0;
      inject_tag     <= 7'd0;
      inject_data    <= 8'd0;
    end else begin
      halve_restart <= write_halve;
      if (write_halve)
        halve_interval <= hold_wdata;
      if (write_inject) begin
        inject_tag  <= hold_wdata[6:0];
        inject_data <= hold_wdata[15:8];
      end
    end
  end

  // Error events, registered ahead of the counters
  logic tag_ce_event;
  logic tag_ue_event;
  logic data_ce_event;
  logic data_ue_event;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tag_ce_event  <= 1'b0;
      tag_ue_event  <= 1'b0;
      data_ce_event <= 1'b0;
      data_ue_event <= 1'b0;
    end else begin
      tag_ce_event  <= tag_ce_lookup;
      tag_ue_event  <= tag_ue_lookup;
      data_ce_event <= data_ce_read;
      data_ue_event <= data_ue_read;
    end
  end

  // Tag loss status
  // Software clears it, and an event in the cycle of the clear wins. The sets
  // that lost an entry are kept apart in the control line.
  logic tag_loss_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      tag_loss_q <= 1'b0;
    else if (tag_ue_event)
      tag_loss_q <= 1'b1;
    else if (write_status)
      tag_loss_q <= 1'b0;
  end

  // Saturating counters, cleared by a write
  logic [15:0] tag_ce_count;
  logic [15:0] tag_ue_count;
  logic [15:0] data_ce_count;
  logic [15:0] data_ue_count;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || write_tag_ce)
      tag_ce_count <= 16'd0;
    else if (tag_ce_event && (tag_ce_count != 16'hFFFF))
      tag_ce_count <= tag_ce_count + 16'd1;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || write_tag_ue)
      tag_ue_count <= 16'd0;
    else if (tag_ue_event && (tag_ue_count != 16'hFFFF))
      tag_ue_count <= tag_ue_count + 16'd1;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || write_data_ce)
      data_ce_count <= 16'd0;
    else if (data_ce_event && (data_ce_count != 16'hFFFF))
      data_ce_count <= data_ce_count + 16'd1;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || write_data_ue)
      data_ue_count <= 16'd0;
    else if (data_ue_event && (data_ue_count != 16'hFFFF))
      data_ue_count <= data_ue_count + 16'd1;
  end

  // Read mux
  logic [31:0] read_value;
  logic [3:0]  quota_index;
  logic        quota_address;
  logic [4:0]  quota_value;

  assign quota_index   = hold_addr[5:2];
  assign quota_address = (hold_addr[15:6] == 10'd1) && (hold_addr[1:0] == 2'd0) && (32'(quota_index) < NUM_CLASSES);
  assign quota_value   = quota[5 * quota_index +: 5];

  always_comb begin
    read_value = 32'd0;
    case (hold_addr)
      ADDR_BANK_ID:        read_value = BANK_ID;
      ADDR_HALVE_INTERVAL: read_value = halve_interval;
      ADDR_ERROR_INJECT:   read_value = {16'd0, inject_data, 1'b0, inject_tag};
      ADDR_ERROR_STATUS:   read_value = {31'd0, tag_loss_q};
      ADDR_TAG_CE_COUNT:   read_value = {16'd0, tag_ce_count};
      ADDR_TAG_UE_COUNT:   read_value = {16'd0, tag_ue_count};
      ADDR_DATA_CE_COUNT:  read_value = {16'd0, data_ce_count};
      ADDR_DATA_UE_COUNT:  read_value = {16'd0, data_ue_count};
      default:             read_value = quota_address ? {27'd0, quota_value} : 32'd0;
    endcase
  end

  // The clk_reg side samples this only after the acknowledge has crossed back
  always_ff @(posedge clk_core) begin
    if (access)
      read_data <= read_value;
  end

endmodule
