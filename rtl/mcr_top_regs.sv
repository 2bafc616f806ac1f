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

  // STATUS AND COUNTERS
  // An event in the cycle of a clearing write leaves its bit set. Each counter is two 16-bit
  // halves, and the carry out of the lower half reaches the upper half one cycle later; a read in
  // that cycle adds the carry in flight.
  localparam int COUNTERS = 4;         // busy drops, bad lengths, accepted, returned

  logic [1:0]                 status;
  logic [1:0]                 status_clear;
  logic [COUNTERS-1:0]        count_event;
  logic [COUNTERS-1:0][15:0]  count_low;
  logic [COUNTERS-1:0][15:0]  count_high;
  logic [COUNTERS-1:0]        count_carry;

  assign status_clear = (access_valid && access_write && access_addr == ADDR_STATUS) ? access_wdata : 2'b00;
  assign count_event = {ev_returned, ev_accepted, ev_bad_length, ev_busy_drop};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status <= '0;
      count_low <= '0;
      count_high <= '0;
      count_carry <= '0;
    end else begin
      status <= (status & ~status_clear) | {ev_bad_length, ev_busy_drop};
      for (int c = 0; c < COUNTERS; c++) begin
        if (count_event[c]) begin
          count_low[c] <= count_low[c] + 16'd1;
        end
        count_carry[c] <= count_event[c] && count_low[c] == 16'hFFFF;
        if (count_carry[c]) begin
          count_high[c] <= count_high[c] + 16'd1;
        end
      end
    end
  end

  // READ
  // The read takes two cycles after the request register. The handle number is first decoded
  // into two one-hot parts, so each handle finds its select with one gate wherever it is placed,
  // and the value of the other registers is taken. The next cycle gathers the selected handle
  // state.
  logic             select_valid;
  logic             select_handle_page;
  logic [7:0]       select_low;        // handle[2:0]
  logic [15:0]      select_high;       // handle[6:3]
  logic [31:0]      select_other;
  logic [1:0]       counter_select;
  logic [31:0]      other_data;

  assign counter_select = access_addr[1:0] - 2'd2;

  always_comb begin
    case (access_addr)
      ADDR_ID:          other_data = IDENTIFICATION;
      ADDR_STATUS:      other_data = {30'd0, status};
      ADDR_BUSY_DROPS,
      ADDR_BAD_LENGTHS,
      ADDR_ACCEPTED,
      ADDR_RETURNED:    other_data = {count_high[counter_select] + 16'(count_carry[counter_select]), count_low[counter_select]};
      default:          other_data = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      select_handle_page <= access_addr[14:7] == HANDLE_PAGE;
      select_low <= 8'd1 << access_addr[2:0];
      select_high <= 16'd1 << access_addr[6:3];
      select_other <= other_data;
    end
  end

  logic [16:0] gathered_state;

  always_comb begin
    gathered_state = '0;
    for (int h = 0; h < 128; h++) begin
      if (select_low[h % 8] && select_high[h / 8]) begin
        gathered_state = gathered_state | {handle_pending[h], handle_busy[h], handle_counted[h], handle_count[h]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      select_valid <= access_valid;
      resp_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (select_valid) begin
      resp_rdata <= select_handle_page ? {15'd0, gathered_state} : select_other;
    end
  end

endmodule
