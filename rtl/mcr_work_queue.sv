// Sixteen-entry queue of descriptors that have copies, with the broadcast stall.
module mcr_work_queue (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [6:0]  push_handle,
  input  logic [12:0] push_length,
  input  logic [15:0] push_pkey,
  input  logic [9:0]  push_count,
  input  logic [8:0]  push_pointer,
  input  logic [2:0]  pipeline_valid,
  input  logic        init_active,

  output logic        head_valid,
  output logic [6:0]  head_handle,
  output logic [12:0] head_length,
  output logic [15:0] head_pkey,
  output logic [9:0]  head_count,
  output logic [8:0]  head_pointer,
  input  logic        pop,

  output logic        bcast_stall
);

  localparam int DEPTH = 16;

  // After the first stall cycle up to five more descriptors arrive, and one more may reach the
  // input in the cycle that decides the stall. Stalling once queued plus looked-up descriptors
  // reach DEPTH - 6 leaves room for all of them.
  localparam int STALL_LEVEL = DEPTH - 6;

  // STORAGE
  logic [6:0]  entry_handle [DEPTH];
  logic [12:0] entry_length [DEPTH];
  logic [15:0] entry_pkey [DEPTH];
  logic [9:0]  entry_count [DEPTH];
  logic [8:0]  entry_pointer [DEPTH];
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [4:0]  occupancy;

  always_ff @(posedge core_clk) begin
    if (push_valid) begin
      entry_handle[write_index] <= push_handle;
      entry_length[write_index] <= push_length;
      entry_pkey[write_index] <= push_pkey;
      entry_count[write_index] <= push_count;
      entry_pointer[write_index] <= push_pointer;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      occupancy <= 5'd0;
    end else begin
      if (push_valid) begin
        write_index <= write_index + 4'd1;
      end
      if (pop) begin
        read_index <= read_index + 4'd1;
      end
      occupancy <= occupancy + {4'd0, push_valid} - {4'd0, pop};
    end
  end

  // HEAD
  assign head_valid = occupancy != 5'd0;
  assign head_handle = entry_handle[read_index];
  assign head_length = entry_length[read_index];
  assign head_pkey = entry_pkey[read_index];
  assign head_count = entry_count[read_index];
  assign head_pointer = entry_pointer[read_index];

  // STALL
  logic [5:0] committed;

  assign committed = {1'b0, occupancy} + {5'd0, pipeline_valid[2]} + {5'd0, pipeline_valid[1]}
                     + {5'd0, pipeline_valid[0]};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bcast_stall <= 1'b1;
    end else begin
      bcast_stall <= init_active | (committed >= 6'(STALL_LEVEL));
    end
  end

  // ASSERTIONS
  a_no_overflow: assert property (@(posedge core_clk) disable iff (!rst_n) push_valid |-> occupancy != 5'(DEPTH))
    else $error("work queue overflow");
  a_occupancy_range: assert property (@(posedge core_clk) disable iff (!rst_n) occupancy <= 5'(DEPTH))
    else $error("work queue occupancy out of range");
  a_pop_only_head: assert property (@(posedge core_clk) disable iff (!rst_n) pop |-> head_valid)
    else $error("pop of an empty work queue");

endmodule
