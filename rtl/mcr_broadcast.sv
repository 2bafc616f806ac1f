// Register stages along the band for the descriptor broadcast and for the counts, releases, stalls and ring coming back.
module mcr_broadcast (
  input  logic            core_clk,

  // T0 from the input register
  input  logic            send_load,
  input  logic            send_valid,
  input  logic            send_slot,
  input  logic [9:0]      send_group,
  input  logic [6:0]      send_handle,
  input  logic [12:0]     send_length,
  input  logic [15:0]     send_pkey,

  // T1 to the slices
  output logic [7:0]      bcast_valid,
  output logic [7:0]      bcast_slot,
  output logic [7:0][9:0] bcast_group,
  output logic [7:0][6:0] bcast_handle,
  output logic [7:0][12:0] bcast_length,
  output logic [7:0][15:0] bcast_pkey,

  // slice outputs
  input  logic [7:0]      slice_stall,
  input  logic [7:0]      slice_cnt_valid,
  input  logic [7:0][9:0] slice_cnt_count,
  input  logic [7:0]      slice_rel_valid,
  input  logic [7:0][6:0] slice_rel_handle,

  // at the middle: stalls, counts at T6, releases at R2 as one-hot halves of the handle
  output logic [7:0]       mid_stall,
  output logic [7:0]       mid_cnt_valid,
  output logic [7:0][9:0]  mid_cnt_count,
  output logic [7:0][7:0]  mid_rel_low,        // handle[2:0]
  output logic [7:0][15:0] mid_rel_high,       // handle[6:3], all low without a release

  // ring return from the east end of slice 7
  input  logic            east_ring_valid,
  input  logic            east_ring_resp,
  input  logic            east_ring_write,
  input  logic [15:0]     east_ring_addr,
  input  logic [31:0]     east_ring_data,
  output logic            mid_ring_valid,
  output logic            mid_ring_resp,
  output logic            mid_ring_write,
  output logic [15:0]     mid_ring_addr,
  output logic [31:0]     mid_ring_data,

  // flags between the west end and the middle
  input  logic            west_slot_request,
  output logic            mid_slot_request,
  input  logic            mid_init_done,
  output logic            west_init_done
);

  // None of these registers is reset. Each copies a source that is itself held at its reset value
  // while the core is in reset, which lasts long enough to flush every stage.

  // T1: ONE BROADCAST REGISTER PER HALF
  logic [1:0]       half_valid;
  logic [1:0]       half_slot;
  logic [1:0][9:0]  half_group;
  logic [1:0][6:0]  half_handle;
  logic [1:0][12:0] half_length;
  logic [1:0][15:0] half_pkey;

  always_ff @(posedge core_clk) begin
    half_valid <= {2{send_valid}};
    half_slot <= {2{send_slot}};
  end

  // The fields load for every descriptor offered, so the busy check stays off their enable.
  always_ff @(posedge core_clk) begin
    if (send_load) begin
      half_group <= {2{send_group}};
      half_handle <= {2{send_handle}};
      half_length <= {2{send_length}};
      half_pkey <= {2{send_pkey}};
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      bcast_valid[s] = half_valid[s / 4];
      bcast_slot[s] = half_slot[s / 4];
      bcast_group[s] = half_group[s / 4];
      bcast_handle[s] = half_handle[s / 4];
      bcast_length[s] = half_length[s / 4];
      bcast_pkey[s] = half_pkey[s / 4];
    end
  end

  // T5 / R1: RETURN REGISTERS AT THE SLICE TAPS
  logic [7:0]      tap_stall;
  logic [7:0]      tap_cnt_valid;
  logic [7:0][9:0] tap_cnt_count;
  logic [7:0]      tap_rel_valid;
  logic [7:0][6:0] tap_rel_handle;

  always_ff @(posedge core_clk) begin
    tap_stall <= slice_stall;
    tap_cnt_valid <= slice_cnt_valid;
    tap_cnt_count <= slice_cnt_count;
    tap_rel_valid <= slice_rel_valid;
    tap_rel_handle <= slice_rel_handle;
  end

  // T6 / R2: RETURN REGISTERS AT THE MIDDLE
  // The release handles arrive split into two one-hot parts, so each of the 128 counts finds its
  // releases with one gate.
  logic [7:0][7:0]  tap_rel_low;
  logic [7:0][15:0] tap_rel_high;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      tap_rel_low[s] = 8'd1 << tap_rel_handle[s][2:0];
      tap_rel_high[s] = (16'd1 << tap_rel_handle[s][6:3]) & {16{tap_rel_valid[s]}};
    end
  end

  always_ff @(posedge core_clk) begin
    mid_stall <= tap_stall;
    mid_cnt_valid <= tap_cnt_valid;
    mid_cnt_count <= tap_cnt_count;
    mid_rel_low <= tap_rel_low;
    mid_rel_high <= tap_rel_high;
  end

  // RING RETURN, EAST END TO MIDDLE
  always_ff @(posedge core_clk) begin
    mid_ring_valid <= east_ring_valid;
    mid_ring_resp <= east_ring_resp;
    mid_ring_write <= east_ring_write;
    mid_ring_addr <= east_ring_addr;
    mid_ring_data <= east_ring_data;
  end

  // SLOT REQUEST AND INITIALIZATION FLAG
  always_ff @(posedge core_clk) begin
    mid_slot_request <= west_slot_request;
    west_init_done <= mid_init_done;
  end

endmodule
