// Outbound stream master with the H word FIFO and the status word path.
module stream_out (
  input  logic         clk,
  input  logic         rst,            // synchronized core reset, active high
  input  logic         scan_en,
  input  logic         out_push,       // H word from the scheduler
  input  logic [255:0] out_data,
  input  logic         out_last,
  output logic [2:0]   out_free,       // free FIFO entries, 0 to 4
  input  logic         status_valid,
  input  logic [255:0] status_word,
  output logic         status_taken,
  output logic         job_done,       // one cycle after the last H word is accepted
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  localparam int DEPTH = 4;

  // FIFO
  logic [255:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   free_count;
  logic         fifo_empty;      // registered copy of free_count == DEPTH for the output select
  logic [2:0]   free_next;

  // OUTPUT REGISTER
  logic [255:0] out_word;
  logic         out_valid;
  logic         out_is_last;
  logic         out_is_h;        // word belongs to an H packet, not a status
  logic         out_clk;
  logic         out_valid_next;

  logic         h_active;        // from the first H push until its last word is accepted
  logic         output_free;
  logic         pop;
  logic         take_status;
  logic         accepted;
  logic         h_last_accepted;

  assign out_free = free_count;

  // HANDSHAKE
  assign output_free     = ~out_valid | m_axis_tready;
  assign pop             = output_free & ~fifo_empty;
  assign accepted        = m_axis_tvalid & m_axis_tready;
  assign h_last_accepted = accepted & out_is_last & out_is_h;

  // A status word enters only an empty output register behind an empty FIFO and outside
  // an H packet, so status_taken does not depend on m_axis_tready.
  assign take_status  = status_valid & ~h_active & fifo_empty & ~out_valid;
  assign status_taken = take_status;

  // FIFO ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_write;
    logic         entry_clk;
    logic [255:0] data;
    logic         last;

    assign entry_write = out_push & (write_pointer == 2'(i));

    clock_gate u_cg_entry (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .reset     (rst),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= out_data;
      last <= out_last;
    end

    assign entry_data[i] = data;
    assign entry_last[i] = last;
  end

  // FIFO POINTERS
  // m_axis_tready arrives late in the cycle, so both outcomes of a pop are formed from
  // registers and the port input only selects between them.
  logic [2:0] free_held;
  logic [2:0] free_popped;
  logic       empty_next;

  assign free_held   = free_count - 3'(out_push);
  assign free_popped = free_held + 3'd1;
  assign free_next   = pop ? free_popped : free_held;
  assign empty_next  = pop ? (free_popped == 3'(DEPTH)) : (free_held == 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      free_count    <= 3'(DEPTH);
      fifo_empty    <= 1'b1;
    end else begin
      if (out_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      free_count <= free_next;
      fifo_empty <= empty_next;
    end
  end

  // OUTPUT REGISTER
  // The gate opens whenever a word could load, from registers alone, and m_axis_tready acts
  // on the load inside. With the port input on the gate enable, the gate's early clock left
  // the 330 ps input budget about 20 ps short.
  logic out_may_load;

  assign out_may_load = ~fifo_empty | status_valid;

  clock_gate u_cg_output (
    .clk       (clk),
    .enable    (out_may_load),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (out_clk)
  );

  // The word to load is chosen from registers and kept as a net of its own, so that the load
  // select meets each column in a 2:1 select next to its register; merged into the word select,
  // it passed three more gates after m_axis_tready. The load select has a copy for each group
  // of 32 columns, each formed from copies of out_valid and fifo_empty, so that m_axis_tready
  // drives eight selects rather than a tree to 256 columns.
  localparam int LOAD_COPIES  = 8;
  localparam int LOAD_COLUMNS = 256 / LOAD_COPIES;

  (* keep *) logic [255:0] next_word;

  (* keep *) logic [LOAD_COPIES-1:0] valid_copy;
  (* keep *) logic [LOAD_COPIES-1:0] empty_copy;

  assign next_word = fifo_empty ? status_word : entry_data[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_copy <= '0;
      empty_copy <= '1;
    end else begin
      valid_copy <= {LOAD_COPIES{out_valid_next}};
      empty_copy <= {LOAD_COPIES{empty_next}};
    end
  end

  for (genvar copy = 0; copy < LOAD_COPIES; copy++) begin : g_load
    logic load_ready;
    logic load_waiting;
    logic load;

    assign load_ready   = ~empty_copy[copy] | take_status;
    assign load_waiting = (~empty_copy[copy] & ~valid_copy[copy]) | take_status;
    assign load         = m_axis_tready ? load_ready : load_waiting;

    always_ff @(posedge out_clk) begin
      if (load) begin
        out_word[copy * LOAD_COLUMNS +: LOAD_COLUMNS] <= next_word[copy * LOAD_COLUMNS +: LOAD_COLUMNS];
      end
    end
  end

  assign out_valid_next = pop | take_status | (out_valid & ~output_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      out_is_last <= 1'b0;
      out_is_h    <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      if (pop) begin
        out_is_last <= entry_last[read_pointer];
        out_is_h    <= 1'b1;
      end else if (take_status) begin
        out_is_last <= 1'b1;
        out_is_h    <= 1'b0;
      end
    end
  end

  // H PACKET AND JOB END
  always_ff @(posedge clk) begin
    if (rst) begin
      h_active <= 1'b0;
      job_done <= 1'b0;
    end else begin
      if (out_push) begin
        h_active <= 1'b1;
      end else if (h_last_accepted) begin
        h_active <= 1'b0;
      end
      job_done <= h_last_accepted;
    end
  end

  // PORT
  assign m_axis_tdata  = out_word;
  assign m_axis_tlast  = out_is_last;
  assign m_axis_tvalid = out_valid & ~rst;

  // CHECKS
`ifndef SYNTHESIS
  // Registers start at any value and a disable condition is read after the edge, so each
  // check waits until a reset has acted at an earlier edge. The bit is initialized because a
  // simulator's random start can draw it as 1, which arms every check at power-on.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  status_outside_h: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    reset_seen |-> !(status_valid && (h_active || out_push)));

  push_not_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    reset_seen |-> !(out_push && (free_count == 3'd0)));
`endif

endmodule
