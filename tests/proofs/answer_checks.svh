// Answer queue checks

  // Find whether slice 0's head could be granted but for its answer queue
  logic head_eligible;

  assign head_eligible = u_cluster.u_table.u_xbar.enable & u_cluster.u_table.u_xbar.head_valid[0] &
                         (~u_cluster.u_table.u_xbar.need_vector[0] | u_cluster.u_table.u_xbar.last_hit[0] |
                          ~u_cluster.u_table.u_xbar.port_busy[u_cluster.u_table.u_xbar.way[0]]) &
                         (~u_cluster.u_table.u_xbar.head[0].track | u_cluster.u_table.u_xbar.update_room);

`ifdef STUCK_READY
  // Force ready[0] high, as the mutant does
  always_comb begin
    assume (u_cluster.u_table.u_answer.ready[0]);
  end
`endif

  // Keep the queue within its four places, and ask whether ready[0] ever matters
  always_comb begin
    if (settled) begin
      queue_limit: assert (u_cluster.u_table.u_answer.g_slice[0].fill <= 3'd4);
`ifdef READY_UNUSED
      ready_unused: assert (u_cluster.u_table.u_answer.ready[0] || !head_eligible);
`endif
    end
  end
