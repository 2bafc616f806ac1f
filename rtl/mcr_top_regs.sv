// Top registers with the identification, status, descriptor and handle counters, and the state of each handle.
module mcr_top_regs (
  input  logic                core_clk,
  input  logic                rst_n,

  // access from the ring master at the west end
  input  logic                req_valid,
  input  logic                req_write,
  input  logic [14:0]         req_addr,
  input  logic [1:0]          req_wdata,        // only the status bits are writable
  output logic                resp_valid,
  output logic [31:0]         resp_rdata,

  input  logic                ev_busy_drop,
  input  logic                ev_bad_length,
  input  logic                ev_accepted,
  input  logic                ev_returned,

  input  logic [127:0][13:0]  handle_count,
  input  logic [127:0]        handle_counted,
  input  logic [127:0]        handle_busy,
  input  logic [127:0]        handle_pending
);

  localparam logic [31:0] IDENTIFICATION = 32'h4D43_5200;
  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_STATUS = 15'h0001;
  localparam logic [14:0] ADDR_BUSY_DROPS = 15'h0002;
  localparam logic [14:0] ADDR_BAD_LENGTHS = 15'h0003;
  localparam logic [14:0] ADDR_ACCEPTED = 15'h0004;
  localparam logic [14:0] ADDR_RETURNED = 15'h0005;
  localparam logic [7:0]  HANDLE_PAGE = 8'h02;        // 0x0100 to 0x017F

  // REQUEST REGISTER
  logic        access_valid;
  logic        access_write;
  logic [14:0] access_addr;
  logic [1:0]  access_wdata;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_valid) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Counter increment with the carry found in five levels, not along the word.
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [31:0] ones;
    ones = value;
    for (int step = 1; step < 32; step = step * 2) begin
      ones = ones & ((ones << step) | ((32'd1 << step) - 32'd1));
    end
    return value ^ {ones[30:0], 1'b1};
  endfunction

  // STATUS AND COUNTERS
  // An event in the cycle of a clearing write leaves its bit set.
  logic [1:0]  status;
  logic [1:0]  status_clear;
  logic [31:0] busy_drops;
  logic [31:0] bad_lengths;
  logic [31:0] accepted;
  logic [31:0] returned;

  assign status_clear = (access_valid && access_write && access_addr == ADDR_STATUS) ? access_wdata : 2'b00;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status <= '0;
      busy_drops <= '0;
      bad_lengths <= '0;
      accepted <= '0;
      returned <= '0;
    end else begin
      status <= (status & ~status_clear) | {ev_bad_length, ev_busy_drop};
      if (ev_busy_drop) begin
        busy_drops <= increment(busy_drops);
      end
      if (ev_bad_length) begin
        bad_lengths <= increment(bad_lengths);
      end
      if (ev_accepted) begin
        accepted <= increment(accepted);
      end
      if (ev_returned) begin
        returned <= increment(returned);
      end
    end
  end

  // READ
  logic [6:0]  read_handle;
  logic [31:0] handle_state;
  logic [31:0] read_data;

  assign read_handle = access_addr[6:0];
  assign handle_state = {15'd0, handle_pending[read_handle], handle_busy[read_handle], handle_counted[read_handle], handle_count[read_handle]};

  always_comb begin
    case (access_addr)
      ADDR_ID:          read_data = IDENTIFICATION;
      ADDR_STATUS:      read_data = {30'd0, status};
      ADDR_BUSY_DROPS:  read_data = busy_drops;
      ADDR_BAD_LENGTHS: read_data = bad_lengths;
      ADDR_ACCEPTED:    read_data = accepted;
      ADDR_RETURNED:    read_data = returned;
      default:          read_data = (access_addr[14:7] == HANDLE_PAGE) ? handle_state : 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= access_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      resp_rdata <= read_data;
    end
  end

endmodule
