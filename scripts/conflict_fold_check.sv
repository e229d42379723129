// The form of the conflict that the line cache equivalence assumes, bound into the queue table.
module conflict_fold_check (
    input logic [3:0] write_target,
    input logic [3:0] dequeue_use,
    input logic       dequeue_conflict
);
    always_comb begin
        assert (dequeue_conflict == |(write_target & dequeue_use));
    end
endmodule

bind dqp_queue_table conflict_fold_check u_conflict_fold_check (
    .write_target     (write_target),
    .dequeue_use      (dequeue_use),
    .dequeue_conflict (dequeue_conflict)
);
