module stream_in_miter
  import torun_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         job_done,
  input  logic         status_taken,
  input  logic [2:0][10:0] free_length  // values of the changed length writes, any in every cycle
);

  // OUTPUTS OF BOTH COPIES
  logic         ready [2];
  logic         load_valid [2];
  load_target_t load_target [2];
  logic [9:0]   load_index [2];
  logic [255:0] load_data [2];
  logic         job_start [2];
  logic [3:0]   job_log_n [2];
  logic [7:0]   job_tag [2];
  logic [255:0] job_z [2];
  logic         status_valid [2];
  logic [255:0] status_word [2];

  stream_in u_gold (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (ready[0]),
    .load_valid    (load_valid[0]),
    .load_target   (load_target[0]),
    .load_index    (load_index[0]),
    .load_data     (load_data[0]),
    .job_start     (job_start[0]),
    .job_log_n     (job_log_n[0]),
    .job_tag       (job_tag[0]),
    .job_z         (job_z[0]),
    .job_done      (job_done),
    .status_valid  (status_valid[0]),
    .status_word   (status_word[0]),
    .status_taken  (status_taken)
  );

  stream_in_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .free_length   (free_length),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (ready[1]),
    .load_valid    (load_valid[1]),
    .load_target   (load_target[1]),
    .load_index    (load_index[1]),
    .load_data     (load_data[1]),
    .job_start     (job_start[1]),
    .job_log_n     (job_log_n[1]),
    .job_tag       (job_tag[1]),
    .job_z         (job_z[1]),
    .job_done      (job_done),
    .status_valid  (status_valid[1]),
    .status_word   (status_word[1]),
    .status_taken  (status_taken)
  );

  // STATE OF BOTH COPIES
  // Every register but the data lengths, the clock gate latches included.
  logic       same_state;
  logic [2:0] length_unread;   // equal length, or its bank is not loaded and no start check reads it

  assign same_state = (u_gold.in_data == u_mutant.in_data)
                    & (u_gold.in_valid == u_mutant.in_valid)
                    & (u_gold.in_last == u_mutant.in_last)
                    & (u_gold.state == u_mutant.state)
                    & (u_gold.packet_type == u_mutant.packet_type)
                    & (u_gold.packet_target == u_mutant.packet_target)
                    & (u_gold.packet_exact == u_mutant.packet_exact)
                    & (u_gold.word_count == u_mutant.word_count)
                    & (u_gold.word_limit == u_mutant.word_limit)
                    & (u_gold.job_armed == u_mutant.job_armed)
                    & (u_gold.job_busy == u_mutant.job_busy)
                    & (u_gold.check_pending == u_mutant.check_pending)
                    & (u_gold.data_loaded == u_mutant.data_loaded)
                    & (u_gold.twiddle_valid == u_mutant.twiddle_valid)
                    & (u_gold.coset_valid == u_mutant.coset_valid)
                    & (u_gold.coset_log_n == u_mutant.coset_log_n)
                    & (u_gold.status_valid == u_mutant.status_valid)
                    & (u_gold.status_code == u_mutant.status_code)
                    & (u_gold.status_cause == u_mutant.status_cause)
                    & (u_gold.status_log_n == u_mutant.status_log_n)
                    & (u_gold.ready == u_mutant.ready)
                    & (u_gold.job_start == u_mutant.job_start)
                    & (u_gold.job_log_n == u_mutant.job_log_n)
                    & (u_gold.job_tag == u_mutant.job_tag)
                    & (u_gold.job_z == u_mutant.job_z)
                    & (u_gold.load_target == u_mutant.load_target)
                    & (u_gold.load_index == u_mutant.load_index)
                    & (u_gold.load_data == u_mutant.load_data)
                    & (u_gold.load_valid == u_mutant.load_valid)
                    & (u_gold.u_cg_input.u_icg.enable_latch == u_mutant.u_cg_input.u_icg.enable_latch)
                    & (u_gold.u_cg_job_z.u_icg.enable_latch == u_mutant.u_cg_job_z.u_icg.enable_latch)
                    & (u_gold.u_cg_load.u_icg.enable_latch == u_mutant.u_cg_load.u_icg.enable_latch);

  for (genvar bank = 0; bank < 3; bank++) begin : g_length
    assign length_unread[bank] = u_gold.data_length[bank] == u_mutant.data_length[bank]
                               || (!u_gold.data_loaded[bank] && !u_gold.check_pending);
  end

  // COMMON START STATE
  // Both copies start from one arbitrary state, because the data registers are not reset.
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (same_state);
      for (int bank = 0; bank < 3; bank++) begin
        assume (u_gold.data_length[bank] == u_mutant.data_length[bank]);
      end
    end
  end

  // INDUCTIVE STRENGTHENING
  // With every other register equal and each differing length unread, both copies take the
  // same next state, so these two hold at every step and the outputs follow from them.
  always_comb begin
    state_kept: assert (same_state);
    lengths_unread: assert (&length_unread);
  end

  // OUTPUTS
  // Compared in every step from the common start, before and after any reset.
  always_comb begin
    assert (ready[0] == ready[1]);
    assert (load_valid[0] == load_valid[1]);
    assert (load_target[0] == load_target[1]);
    assert (load_index[0] == load_index[1]);
    assert (load_data[0] == load_data[1]);
    assert (job_start[0] == job_start[1]);
    assert (job_log_n[0] == job_log_n[1]);
    assert (job_tag[0] == job_tag[1]);
    assert (job_z[0] == job_z[1]);
    assert (status_valid[0] == status_valid[1]);
    assert (status_word[0] == status_word[1]);
  end

endmodule
