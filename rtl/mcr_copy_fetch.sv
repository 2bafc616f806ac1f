// Copy-table reads for the head descriptor, up to four copies ahead of the launch.
module mcr_copy_fetch (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [6:0]  head_handle,
  input  logic [12:0] head_length,
  input  logic [15:0] head_pkey,
  input  logic [9:0]  head_count,
  input  logic [8:0]  head_pointer,
  output logic        pop,

  input  logic        ct_req,
  input  logic        ct_write,
  input  logic [8:0]  ct_index,
  input  logic [63:0] ct_word,
  output logic        ct_take,
  output logic        ct_done,
  output logic [56:0] ct_rd_data,

  output logic        cf_valid,
  input  logic        cf_ready,
  output logic [6:0]  cf_handle,
  output logic [12:0] cf_length,
  output logic [15:0] cf_pkey,
  output logic [15:0] cf_dlid,
  output logic [15:0] cf_slid,
  output logic [3:0]  cf_sl,
  output logic        cf_full_only,
  output logic        cf_uncorrectable,

  output logic        ev_copy_corrected,
  output logic        ev_copy_uncorrectable
);

  localparam int AHEAD = 4;
  localparam int ENTRY_WIDTH = 74;

  // CURRENT DESCRIPTOR
  logic        active;
  logic [6:0]  current_handle;
  logic [12:0] current_length;
  logic [15:0] current_pkey;
  logic [8:0]  current_index;
  logic [9:0]  current_remaining;
  logic [2:0]  reserved;
  logic        issue;
  logic        last_issue;
  logic        cf_pop;

  // A register access takes the SRAM port for one cycle ahead of the fetch
  assign ct_take = ct_req;
  assign issue = active & (reserved != 3'(AHEAD)) & ~ct_req;
  assign last_issue = current_remaining == 10'd1;
  assign pop = head_valid & (~active | (issue & last_issue));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (pop) begin
      active <= 1'b1;
    end else if (issue & last_issue) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      current_handle <= head_handle;
      current_length <= head_length;
      current_pkey <= head_pkey;
      current_index <= head_pointer;
      current_remaining <= head_count;
    end else if (issue) begin
      current_index <= current_index + 9'd1;
      current_remaining <= current_remaining - 10'd1;
    end
  end

  // Copies issued and not yet taken by the copy path
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + {2'd0, issue} - {2'd0, cf_pop};
    end
  end

  // S1: SRAM PORT REGISTERS
  logic [1:0]  port_ce;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [63:0] port_wdata;
  logic        s1_copy;
  logic        s1_register;
  logic        s1_bank;
  logic [6:0]  s1_handle;
  logic [12:0] s1_length;
  logic [15:0] s1_pkey;
  logic        access_bank;

  assign access_bank = ct_req ? ct_index[8] : current_index[8];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_ce <= 2'b00;
      port_we <= 1'b0;
      s1_copy <= 1'b0;
      s1_register <= 1'b0;
    end else begin
      port_ce[0] <= (ct_req | issue) & ~access_bank;
      port_ce[1] <= (ct_req | issue) & access_bank;
      port_we <= ct_req & ct_write;
      s1_copy <= issue;
      s1_register <= ct_req;
    end
  end

  always_ff @(posedge core_clk) begin
    port_addr <= ct_req ? ct_index[7:0] : current_index[7:0];
    port_wdata <= ct_word;
    s1_bank <= access_bank;
    s1_handle <= current_handle;
    s1_length <= current_length;
    s1_pkey <= current_pkey;
  end

  logic [63:0] sram_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    mcr_sram_256x64 u_sram (
      .clk   (core_clk),
      .ce    (port_ce[b]),
      .we    (port_we),
      .addr  (port_addr),
      .wdata (port_wdata),
      .rdata (sram_rdata[b])
    );
  end

  // S2: READ AND DECODE
  logic        s2_copy;
  logic        s2_register;
  logic        s2_bank;
  logic [6:0]  s2_handle;
  logic [12:0] s2_length;
  logic [15:0] s2_pkey;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_copy <= 1'b0;
      s2_register <= 1'b0;
    end else begin
      s2_copy <= s1_copy;
      s2_register <= s1_register;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_bank <= s1_bank;
    s2_handle <= s1_handle;
    s2_length <= s1_length;
    s2_pkey <= s1_pkey;
  end

  logic [63:0] read_word;
  logic [56:0] copy_entry;
  logic        copy_corrected;
  logic        copy_uncorrectable;

  assign read_word = sram_rdata[s2_bank];

  mcr_secded_dec57 u_decode (
    .data_in       (read_word[56:0]),
    .check_in      (read_word[63:57]),
    .data_out      (copy_entry),
    .corrected     (copy_corrected),
    .uncorrectable (copy_uncorrectable)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ct_done <= 1'b0;
      ev_copy_corrected <= 1'b0;
      ev_copy_uncorrectable <= 1'b0;
    end else begin
      ct_done <= s2_register;
      ev_copy_corrected <= s2_copy & copy_corrected;
      ev_copy_uncorrectable <= s2_copy & copy_uncorrectable;
    end
  end

  always_ff @(posedge core_clk) begin
    ct_rd_data <= copy_entry;
  end

  // COPY BUFFER
  // Entries shift toward slot 0, which drives the copy stream straight from flops. The
  // corrected bit 36 rides along as cf_full_only.
  logic [ENTRY_WIDTH-1:0] incoming;
  logic [AHEAD-1:0]       buffer_valid;
  logic [ENTRY_WIDTH-1:0] buffer_data [AHEAD];
  logic [AHEAD-1:0]       shifted_valid;

  assign incoming = {s2_handle, s2_length, s2_pkey, copy_entry[36:0], copy_uncorrectable};
  assign cf_pop = buffer_valid[0] & cf_ready;

  for (genvar k = 0; k < AHEAD; k++) begin : g_slot
    logic                   above_valid;
    logic [ENTRY_WIDTH-1:0] above_data;
    logic                   below_valid;
    logic [ENTRY_WIDTH-1:0] shifted_data;
    logic                   write_here;

    if (k < AHEAD - 1) begin : g_above
      assign above_valid = buffer_valid[k + 1];
      assign above_data = buffer_data[k + 1];
    end else begin : g_last
      assign above_valid = 1'b0;
      assign above_data = buffer_data[k];
    end

    if (k > 0) begin : g_below
      assign below_valid = shifted_valid[k - 1];
    end else begin : g_first
      assign below_valid = 1'b1;
    end

    assign shifted_valid[k] = cf_pop ? above_valid : buffer_valid[k];
    assign shifted_data = cf_pop ? above_data : buffer_data[k];
    assign write_here = s2_copy & ~shifted_valid[k] & below_valid;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        buffer_valid[k] <= 1'b0;
      end else begin
        buffer_valid[k] <= shifted_valid[k] | write_here;
      end
    end

    always_ff @(posedge core_clk) begin
      buffer_data[k] <= write_here ? incoming : shifted_data;
    end
  end

  assign cf_valid = buffer_valid[0];
  assign {cf_handle, cf_length, cf_pkey, cf_full_only, cf_sl, cf_slid, cf_dlid, cf_uncorrectable} = buffer_data[0];

  // ASSERTIONS
  a_reserved_range: assert property (@(posedge core_clk) disable iff (!rst_n) reserved <= 3'(AHEAD))
    else $error("copy fetch ran more than four copies ahead");
  a_buffer_room: assert property (@(posedge core_clk) disable iff (!rst_n)
                                  s2_copy |-> !shifted_valid[AHEAD - 1])
    else $error("copy buffer overflow");
  a_stream_stable: assert property (@(posedge core_clk) disable iff (!rst_n)
                                    cf_valid && !cf_ready |=> cf_valid && $stable(buffer_data[0]))
    else $error("copy stream changed while not taken");
  a_one_access: assert property (@(posedge core_clk) disable iff (!rst_n) !(s1_copy && s1_register))
    else $error("copy fetch and register access in one cycle");

endmodule
