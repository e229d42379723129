// Return intake, retire into the banks in list order, and the reorder buffer for words that must wait.
module dqp_reorder #(
    parameter int WALKERS = 16,
    localparam int WALKER_BITS = $clog2(WALKERS)
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_enable,

    // return port
    input  logic                   rt_valid,
    output logic                   rt_ready,
    input  logic [127:0]           rt_data,
    input  logic [7:0]             rt_tag,
    output logic                   return_taken,

    // owner lookup in R0
    output logic [7:0]             lookup_tag,
    input  logic                   walker_found,
    input  logic [WALKER_BITS-1:0] walker_index,
    input  logic [7:0]             walker_queue,
    input  logic [31:0]            walker_address,
    input  logic                   walker_last,
    input  logic                   extension_found,
    input  logic [3:0]             extension_entry,

    // walker and tracker hand-over
    output logic [31:0]            return_link,
    input  logic                   pointer_ready,
    output logic                   extension_capture,
    output logic [3:0]             extension_capture_entry,
    output logic [119:0]           extension_data,

    // queue table lookup for the retire stage
    output logic [7:0]             retire_queue,
    input  logic [1:0]             retire_tail,
    input  logic                   retire_rewrite,
    output logic [15:0]            retire_high,
    output logic [15:0]            retire_low,
    input  logic                   retire_space_one,
    input  logic                   handoff_space,

    // bank port
    output logic                   write_request,
    output logic [1:0]             write_bank,
    output logic [7:0]             write_queue,
    output logic [127:0]           write_data,
    output logic                   write_commit,
    input  logic                   write_refused,          // for the write of the last cycle
    input  logic                   write_committed,
    output logic                   read_request,
    output logic [1:0]             read_bank,
    output logic [7:0]             read_queue,
    input  logic                   read_granted,           // for the read of the last cycle
    input  logic                   side_valid,
    input  logic [127:0]           side_data,

    // reorder buffer bookkeeping in the walkers
    output logic                   rob_store,
    output logic [WALKERS-1:0]     rob_store_select,       // walkers of the stored words
    input  logic                   rob_waiting,
    input  logic [WALKER_BITS-1:0] rob_walker,
    input  logic [7:0]             rob_tag,
    input  logic [7:0]             rob_queue,
    input  logic [31:0]            rob_address,
    input  logic                   rob_last,
    output logic                   rob_take,

    // commit
    output logic                   commit_valid,
    output logic [WALKERS-1:0]     commit_select,          // one-hot walker of the commit
    output logic [7:0]             commit_queue,
    output logic [15:0]            commit_high,
    output logic [15:0]            commit_low,
    output logic                   commit_space,
    output logic [7:0]             commit_tag,
    output logic [31:0]            commit_address,
    output logic                   commit_last,
    output logic                   commit_extension,

    // the word that tried its bank in the last cycle, whose outcome comes with the next commit
    output logic                   attempt_valid,
    output logic [WALKERS-1:0]     attempt_select,
    output logic                   attempt_space
);

    typedef enum logic [2:0] {
        MAIN,
        READ_PRED,
        WAIT_PRED,
        WRITE_PRED,
        CHECK_PRED
    } retire_phase_t;

    // steered return
    logic                   r1_valid;
    logic                   r1_list;
    logic [127:0]           r1_data;
    logic [7:0]             r1_tag;
    logic [WALKER_BITS-1:0] r1_walker;
    logic [WALKERS-1:0]     r1_select;
    logic [7:0]             r1_queue;
    logic [31:0]            r1_address;
    logic                   r1_last;
    logic [3:0]             r1_entry;
    logic                   r1_moves;
    logic                   r1_to_retire;
    logic                   r1_to_rob;

    // retire stage
    logic                   ra_valid;
    retire_phase_t          ra_phase;
    logic [127:0]           ra_word;
    logic [7:0]             ra_tag;
    logic [WALKER_BITS-1:0] ra_walker;
    logic [7:0]             ra_queue;
    logic [15:0]            ra_high;
    logic [15:0]            ra_low;
    logic [31:0]            ra_address;
    logic                   ra_last;
    logic                   ra_extension;
    logic [1:0]             ra_tail;
    logic                   ra_attempt;
    logic                   ra_can_take;
    logic                   retry_valid;             // a refused write tries its bank once more
    logic [1:0]             retry_bank;
    logic                   retry_lost;
    logic                   attempt_done;
    logic                   retry_done;
    logic                   rewrite_request;
    logic                   read_done;
    logic                   read_refused;
    logic                   word_load;
    logic                   rewrite_load;
    logic                   r1_clk;
    logic                   ra_clk;
    logic                   write_clk;
    logic                   commit_clk;
    logic                   rob_data_clk;
    logic [1:0]             tail_bank;
    logic [1:0]             previous_bank;
    logic                   outcome_clk;

    // attempt registers: the word that tried its bank in the last cycle
    logic [7:0]             attempt_queue;
    logic [15:0]            attempt_high;
    logic [15:0]            attempt_low;
    logic [7:0]             attempt_tag;
    logic [31:0]            attempt_address;
    logic                   attempt_last;
    logic                   attempt_extension;

    // reorder buffer
    logic                   rob_write_request;
    logic                   rob_read;
    logic [1:0]             rob_stage;
    logic [WALKER_BITS-1:0] rob_stage_walker  [2];
    logic [7:0]             rob_stage_tag     [2];
    logic [7:0]             rob_stage_queue   [2];
    logic [31:0]            rob_stage_address [2];
    logic                   rob_stage_last    [2];
    logic                   rob_window;
    logic                   rob_enable;
    logic                   rob_write;
    logic [7:0]             rob_address_register;
    logic [127:0]           rob_write_data;
    logic [127:0]           rob_read_data;

    // RETURN INTAKE
    // The output register of the return crossing serves as R0, so a return is steered in the
    // cycle that it is taken.
    assign rt_ready     = !rst && (!r1_valid || r1_moves);
    assign return_taken = rt_valid && rt_ready;

    // STEERING
    // The tag is compared with the reads that walkers and the tracker hold; the tag table is
    // not read on this path.
    assign lookup_tag            = rt_tag;
    assign return_link           = rt_data[79:48];

    always_ff @(posedge clk) begin
        if (rst) begin
            r1_valid <= 1'b0;
            r1_list  <= 1'b0;
        end else if (return_taken) begin
            r1_valid <= walker_found || extension_found;
            r1_list  <= walker_found;
        end else if (r1_moves) begin
            r1_valid <= 1'b0;
            r1_list  <= 1'b0;
        end
    end

    dqp_clock_gate u_r1_gate (
        .clk         (clk),
        .enable      (return_taken),
        .test_enable (scan_enable),
        .gated_clk   (r1_clk)
    );

    always_ff @(posedge r1_clk) begin
        r1_data    <= rt_data;
        r1_tag     <= rt_tag;
        r1_walker  <= walker_index;
        r1_select  <= WALKERS'(1) << walker_index;
        r1_queue   <= walker_queue;
        r1_address <= walker_address;
        r1_last    <= walker_last;
        r1_entry   <= extension_entry;
    end

    // R1 DISPATCH
    // A list word goes to the retire stage, or to the reorder buffer while the retire stage is
    // busy with a link rewrite. A reorder-buffer read holds it, because the buffered word is
    // older and its walker waits for it. During a retry it waits a cycle in R1.
    assign ra_attempt   = ra_valid && ra_phase == MAIN && (!ra_extension || handoff_space) && !retry_valid;
    assign ra_can_take  = !ra_valid || ra_attempt;
    assign rob_window   = (rob_stage != 2'b00);
    assign r1_to_retire = r1_valid && r1_list && !rob_window && ra_can_take && !rob_read;
    assign r1_to_rob    = r1_valid && r1_list && !rob_window && !ra_can_take && !retry_valid;
    assign r1_moves     = r1_list ? (r1_to_retire || r1_to_rob) : (!r1_valid || pointer_ready);

    assign extension_capture       = r1_valid && !r1_list && pointer_ready;
    assign extension_capture_entry = r1_entry;
    assign extension_data          = r1_data[119:0];

    // RETIRE STAGE
    // The queue table's retire read takes the queue that enters the retire stage: the reorder
    // buffer's word in its second read stage, else R1's. Its own register holds that choice,
    // made a cycle early from the next values of rob_stage[1], rob_stage_queue[1] and r1_queue,
    // so that the read starts at a register beside the table rather than at the select.
    // From the first edge on it equals rob_stage[1] ? rob_stage_queue[1] : r1_queue.
    logic [7:0] retire_queue_next;

    assign retire_queue_next = (!rst && rob_stage[0]) ? rob_stage_queue[0] :
                               return_taken           ? walker_queue       : r1_queue;

    always_ff @(posedge clk) begin
        retire_queue <= retire_queue_next;
    end

    assign tail_bank     = ra_tail + ra_queue[1:0];
    assign previous_bank = ra_tail - 2'd1 + ra_queue[1:0];

    // A write refused for a dequeue is tried once more from the write data and commit
    // registers, which already hold the word. Only a second refusal sends it to the reorder buffer.
    // A refused link rewrite is tried again in every cycle until it is written. A retry ends
    // long before a rewrite can start, which first waits for its predecessor's read.
    assign rewrite_request = ra_valid && !retry_valid &&
                             (ra_phase == WRITE_PRED || (ra_phase == CHECK_PRED && write_refused));
    assign write_request   = ra_attempt || retry_valid || rewrite_request;
    assign write_bank      = retry_valid ? retry_bank : (ra_phase == MAIN) ? tail_bank : previous_bank;
    assign write_queue     = retry_valid ? attempt_queue : ra_queue;
    // The predecessor read is tried at once and again in every cycle after a refusal, while the
    // stage already waits for the data.
    assign read_request  = ra_valid && (ra_phase == READ_PRED || (ra_phase == WAIT_PRED && read_refused));
    assign read_bank     = previous_bank;
    assign read_queue    = ra_queue;
    assign retire_high   = ra_high;
    assign retire_low    = ra_low;

    always_ff @(posedge clk) begin
        if (rst) begin
            ra_valid <= 1'b0;
            ra_phase <= MAIN;
        end else if ((rob_stage[1] || r1_to_retire) && retire_rewrite) begin
            ra_valid <= 1'b1;
            ra_phase <= READ_PRED;
        end else if (rob_stage[1] || r1_to_retire) begin
            ra_valid <= 1'b1;
            ra_phase <= MAIN;
        end else if (ra_attempt) begin
            ra_valid <= 1'b0;
        end else if (ra_valid) begin
            case (ra_phase)
                READ_PRED: begin
                    ra_phase <= WAIT_PRED;
                end
                WAIT_PRED: begin
                    if (side_valid) begin
                        ra_phase <= WRITE_PRED;
                    end
                end
                WRITE_PRED: begin
                    ra_phase <= CHECK_PRED;
                end
                CHECK_PRED: begin
                    if (!write_refused) begin
                        ra_phase <= MAIN;
                    end
                end
                default: begin
                    ra_phase <= MAIN;
                end
            endcase
        end
    end

    dqp_clock_gate u_ra_gate (
        .clk         (clk),
        .enable      (rob_stage[1] || r1_to_retire),
        .test_enable (scan_enable),
        .gated_clk   (ra_clk)
    );

    always_ff @(posedge ra_clk) begin
        if (rob_stage[1]) begin
            ra_word      <= rob_read_data;
            ra_tag       <= rob_stage_tag[1];
            ra_walker    <= rob_stage_walker[1];
            ra_queue     <= rob_stage_queue[1];
            ra_high      <= 16'd1 << rob_stage_queue[1][7:4];
            ra_low       <= 16'd1 << rob_stage_queue[1][3:0];
            ra_address   <= rob_stage_address[1];
            ra_last      <= rob_stage_last[1];
            ra_extension <= (rob_read_data[2:0] >= 3'd3);
            ra_tail      <= retire_tail;
        end else begin
            ra_word      <= r1_data;
            ra_tag       <= r1_tag;
            ra_walker    <= r1_walker;
            ra_queue     <= r1_queue;
            ra_high      <= 16'd1 << r1_queue[7:4];
            ra_low       <= 16'd1 << r1_queue[3:0];
            ra_address   <= r1_address;
            ra_last      <= r1_last;
            ra_extension <= (r1_data[2:0] >= 3'd3);
            ra_tail      <= retire_tail;
        end
    end

    // The write data register feeds all four banks. It takes the word while the retire stage
    // tries its bank, and the rewritten predecessor while that write waits.
    assign word_load    = ra_valid && ra_phase == MAIN && !retry_valid;
    assign rewrite_load = ra_valid && ra_phase == WAIT_PRED && side_valid;

    dqp_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (word_load || rewrite_load),
        .test_enable (scan_enable),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (word_load) begin
            write_data <= ra_word;
        end else begin
            write_data <= {side_data[127:80], ra_address, side_data[47:0]};
        end
    end

    // COMMIT
    // The room behind the word is read while the word tries its bank. Until the commit only a
    // dequeue or an extension read can change it, and both add room.
    // The dequeue's bank is known only at the end of the cycle, so the line cache registers
    // the refusal of every bank request. The stage notes what it asked for and acts on a
    // refusal in the next cycle. A link rewrite is always followed by CHECK_PRED. The commit
    // comes a cycle after that, from the commit stage below.
    always_ff @(posedge clk) begin
        if (rst) begin
            attempt_done <= 1'b0;
            retry_done   <= 1'b0;
            read_done    <= 1'b0;
        end else begin
            attempt_done <= ra_attempt;
            retry_done   <= retry_valid;
            read_done    <= read_request;
        end
    end

    assign write_commit = ra_attempt || retry_valid;
    assign retry_valid  = attempt_done && write_refused;
    assign retry_lost   = retry_done && write_refused;
    assign commit_valid = write_committed;
    assign attempt_valid = attempt_done || retry_done;
    assign read_refused = read_done && !read_granted;

    dqp_clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (ra_attempt),
        .test_enable (scan_enable),
        .gated_clk   (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
        attempt_select    <= WALKERS'(1) << ra_walker;
        attempt_queue     <= ra_queue;
        attempt_high      <= ra_high;
        attempt_low       <= ra_low;
        attempt_space     <= retire_space_one;
        attempt_tag       <= ra_tag;
        attempt_address   <= ra_address;
        attempt_last      <= ra_last;
        attempt_extension <= ra_extension;
        retry_bank       <= tail_bank;
    end

    // COMMIT STAGE
    // The line cache decides the commit from its D2 registers, a cycle after the refusal, so
    // the attempt registers move here in the cycle after each attempt or retry. The attempt
    // registers also go to the walkers, which offer their next read ahead of the commit.
    always_ff @(posedge outcome_clk) begin
        commit_select    <= attempt_select;
        commit_queue     <= attempt_queue;
        commit_high      <= attempt_high;
        commit_low       <= attempt_low;
        commit_space     <= attempt_space;
        commit_tag       <= attempt_tag;
        commit_address   <= attempt_address;
        commit_last      <= attempt_last;
        commit_extension <= attempt_extension;
    end

    dqp_clock_gate u_outcome_gate (
        .clk         (clk),
        .enable      (attempt_done || retry_done),
        .test_enable (scan_enable),
        .gated_clk   (outcome_clk)
    );

    // REORDER BUFFER
    // A word that loses its bank twice is written here by tag. It is read back as soon as the
    // retire stage can take it, ahead of R1, which then waits until the word has arrived.
    // Every retry is written to the buffer in the cycle of its bank attempt, won or not, so the
    // buffer port never waits for the conflict. The copy of a won retry is never read, because
    // its tag is freed by the commit and cannot return before that write. A lost retry marks
    // its walker in the next cycle, from the attempt registers, which may be the cycle of a
    // word from R1 for another walker.
    assign rob_write_request = retry_valid || r1_to_rob;
    assign rob_store         = retry_lost || r1_to_rob;
    assign rob_store_select  = ({WALKERS{retry_lost}} & attempt_select) | ({WALKERS{r1_to_rob}} & r1_select);
    assign rob_read          = rob_waiting && ra_can_take && !retry_valid && !rob_window;
    assign rob_take          = rob_read;

    always_ff @(posedge clk) begin
        if (rst) begin
            rob_enable <= 1'b0;
            rob_write  <= 1'b0;
            rob_stage  <= '0;
        end else begin
            rob_enable <= rob_write_request || rob_read;
            rob_write  <= rob_write_request;
            rob_stage  <= {rob_stage[0], rob_read};
        end
    end

    always_ff @(posedge clk) begin
        if (rob_read) begin
            rob_address_register <= rob_tag;
        end else if (retry_valid) begin
            rob_address_register <= attempt_tag;
        end else if (r1_to_rob) begin
            rob_address_register <= r1_tag;
        end
    end

    dqp_clock_gate u_rob_data_gate (
        .clk         (clk),
        .enable      (ra_attempt || r1_to_rob),
        .test_enable (scan_enable),
        .gated_clk   (rob_data_clk)
    );

    always_ff @(posedge rob_data_clk) begin
        rob_write_data <= ra_attempt ? ra_word : r1_data;
    end

    always_ff @(posedge clk) begin
        rob_stage_walker[0]  <= rob_walker;
        rob_stage_tag[0]     <= rob_tag;
        rob_stage_queue[0]   <= rob_queue;
        rob_stage_address[0] <= rob_address;
        rob_stage_last[0]    <= rob_last;
        rob_stage_walker[1]  <= rob_stage_walker[0];
        rob_stage_tag[1]     <= rob_stage_tag[0];
        rob_stage_queue[1]   <= rob_stage_queue[0];
        rob_stage_address[1] <= rob_stage_address[0];
        rob_stage_last[1]    <= rob_stage_last[0];
    end

    dqp_sram_256x128 u_buffer (
        .clk          (clk),
        .chip_enable  (rob_enable),
        .write_enable (rob_write),
        .address      (rob_address_register),
        .write_data   (rob_write_data),
        .read_data    (rob_read_data)
    );

endmodule
