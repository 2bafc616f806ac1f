// Descriptor input register with the busy-handle and length checks and the broadcast slot bubbles.
module mcr_desc_in (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [9:0]   desc_group,
  input  logic [6:0]   desc_handle,
  input  logic [12:0]  desc_length,
  input  logic [15:0]  desc_pkey,

  input  logic [7:0]   slice_stall,      // returned bcast_stall of every slice
  input  logic         slot_request,     // one bubble for a group-table access
  input  logic [127:0] handle_busy,

  // T0 to the broadcast registers
  output logic         send_load,        // fields, before the checks
  output logic         send_valid,
  output logic         send_slot,
  output logic [9:0]   send_group,
  output logic [6:0]   send_handle,
  output logic [12:0]  send_length,
  output logic [15:0]  send_pkey,

  // handle taken, also for a bad length
  output logic         take_offered,     // before the busy check
  output logic         take_valid,
  output logic [6:0]   take_handle,
  output logic         take_bad_length,

  output logic         ev_accepted,
  output logic         ev_busy_drop,
  output logic         ev_bad_length,
  output logic         init_done
);

  localparam logic [12:0] MIN_LENGTH = 13'd14;
  localparam logic [12:0] MAX_LENGTH = 13'd4222;

  // READY AND SLOT BUBBLE
  logic stall_any;
  logic slot_hold;

  assign stall_any = |slice_stall;

  // The slices stall from reset through their table initialization, so the first cycle with no
  // stall ends the initialization.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      slot_hold <= 1'b0;
      init_done <= 1'b0;
    end else begin
      desc_ready <= !stall_any && !slot_request;
      slot_hold <= slot_request;
      init_done <= init_done || !stall_any;
    end
  end

  // T0: INPUT REGISTER
  logic        accept;
  logic        in_valid;
  logic        in_slot;
  logic [9:0]  in_group;
  logic [6:0]  in_handle;
  logic [12:0] in_length;
  logic [15:0] in_pkey;

  assign accept = desc_valid && desc_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_slot <= 1'b0;
    end else begin
      in_valid <= accept;
      in_slot <= slot_hold;
    end
  end

  // The fields load in every cycle, to keep desc_valid off their path from the pins.
  always_ff @(posedge core_clk) begin
    in_group <= desc_group;
    in_handle <= desc_handle;
    in_length <= desc_length;
    in_pkey <= desc_pkey;
  end

  // CHECKS: busy handle first, then length
  logic busy_hit;
  logic bad_length;

  assign busy_hit = handle_busy[in_handle];
  assign bad_length = in_length < MIN_LENGTH || in_length > MAX_LENGTH || in_length[1:0] != 2'b10;

  assign take_offered = in_valid;
  assign take_valid = in_valid && !busy_hit;
  assign take_handle = in_handle;
  assign take_bad_length = bad_length;

  assign send_load = in_valid;
  assign send_valid = take_valid && !bad_length;
  assign send_slot = in_slot;
  assign send_group = in_group;
  assign send_handle = in_handle;
  assign send_length = in_length;
  assign send_pkey = in_pkey;

  // EVENTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_accepted <= 1'b0;
      ev_busy_drop <= 1'b0;
      ev_bad_length <= 1'b0;
    end else begin
      ev_accepted <= in_valid;
      ev_busy_drop <= in_valid && busy_hit;
      ev_bad_length <= take_valid && bad_length;
    end
  end

endmodule
