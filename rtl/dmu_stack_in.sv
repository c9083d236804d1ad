// Stack input port
module dmu_stack_in
    import dmu_pkg::*;
(
    input  logic                  clk,
    input  logic                  core_rst_n,

    // Port
    input  logic                  stk_valid,
    output logic                  stk_ready,
    input  logic [STACK_BITS-1:0] stk_data,
    input  logic                  stk_camera,
    input  logic                  stk_reread,

    // Period
    input  logic                  block,
    input  logic                  period_start,
    input  logic                  fill_on,
    input  logic                  refine_on,
    output logic                  beats_done,

    // New beats to the code generators
    output logic                  new_left_valid,
    output logic                  new_right_valid,
    output logic [STACK_BITS-1:0] beat_data,
    output logic [COL_BITS-1:0]   beat_col,

    // Re-read beats
    output logic                  rr_valid,
    output logic                  rr_left,
    output logic                  rr_flag,
    input  logic                  rl_room,

    // Tag errors
    output logic                  tag_error,
    output logic                  new_flag
);

    localparam int DEPTH = 2;

    typedef enum logic [1:0] {
        NEW_LEFT = 2'd0,
        NEW_RIGHT = 2'd1,
        REREAD_RIGHT = 2'd2,
        REREAD_LEFT = 2'd3
    } kind_t;

    logic                  pin_valid;
    logic [STACK_BITS-1:0] pin_data;
    logic [1:0]            pin_tag;
    logic [STACK_BITS-1:0] fifo_data [DEPTH];
    logic [1:0]            fifo_tag [DEPTH];
    logic                  write_ptr;
    logic                  read_ptr;
    logic [1:0]            count;
    logic [1:0]            count_next;
    logic [12:0]           accept_left;
    logic [12:0]           accept_left_next;
    logic                  accept;
    logic                  seq_active;
    logic                  seq_fill;
    logic                  seq_refine;
    kind_t                 seq_kind;
    logic [COL_BITS-1:0]   seq_col;
    logic                  take;
    logic                  last_kind;
    logic [1:0]            expected_tag;
    logic                  mismatch;
    logic                  rr_sticky;

    // Register the port
    assign accept = stk_valid & stk_ready;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            pin_valid <= 1'b0;
        else
            pin_valid <= accept;
    end

    always_ff @(posedge clk) begin
        pin_data <= stk_data;
        pin_tag <= {stk_reread, stk_camera};
    end

    // Skid buffer
    always_ff @(posedge clk) begin
        if (pin_valid) begin
            fifo_data[write_ptr] <= pin_data;
            fifo_tag[write_ptr] <= pin_tag;
        end
    end

    assign count_next = count + 2'(pin_valid) - 2'(take);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
            count <= '0;
        end
        else begin
            if (pin_valid)
                write_ptr <= ~write_ptr;
            if (take)
                read_ptr <= ~read_ptr;
            count <= count_next;
        end
    end

    // Count the beats the period still accepts
    always_comb begin
        accept_left_next = accept_left - 13'(pin_valid);
        if (period_start)
            accept_left_next = {(fill_on & refine_on), (fill_on ^ refine_on), 11'd0};
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            accept_left <= '0;
        else
            accept_left <= accept_left_next;
    end

    // Open the port from registered state alone, taking any open cycle as a transfer.
    // The count and the buffer then cover a beat that is still at the pins.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            stk_ready <= 1'b0;
        else
            stk_ready <= ~block & (accept_left_next > 13'(stk_ready)) & ({1'b0, count_next} + 3'(stk_ready) < 3'(DEPTH));
    end

    // Sequence the expected beats
    assign take = seq_active & (count != '0) & ((seq_kind != REREAD_LEFT) | rl_room);
    assign last_kind = (seq_kind == REREAD_LEFT) | ((seq_kind == NEW_RIGHT) & ~seq_refine);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            seq_active <= 1'b0;
            seq_fill <= 1'b0;
            seq_refine <= 1'b0;
            seq_kind <= NEW_LEFT;
            seq_col <= '0;
        end
        else if (period_start) begin
            seq_active <= fill_on | refine_on;
            seq_fill <= fill_on;
            seq_refine <= refine_on;
            seq_kind <= fill_on ? NEW_LEFT : REREAD_RIGHT;
            seq_col <= '0;
        end
        else if (take) begin
            if (last_kind) begin
                seq_kind <= seq_fill ? NEW_LEFT : REREAD_RIGHT;
                seq_col <= seq_col + 1'b1;
                if (seq_col == COL_BITS'(W - 1))
                    seq_active <= 1'b0;
            end
            else begin
                seq_kind <= kind_t'(seq_kind + 1'b1);
            end
        end
    end

    assign beats_done = ~seq_active;

    // Check the tag against the expected kind
    assign expected_tag = {seq_kind[1], seq_kind == NEW_RIGHT || seq_kind == REREAD_RIGHT};
    assign mismatch = fifo_tag[read_ptr] != expected_tag;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            new_left_valid <= 1'b0;
            new_right_valid <= 1'b0;
            rr_valid <= 1'b0;
            rr_left <= 1'b0;
            rr_flag <= 1'b0;
            rr_sticky <= 1'b0;
            tag_error <= 1'b0;
            new_flag <= 1'b0;
        end
        else begin
            new_left_valid <= take & (seq_kind == NEW_LEFT);
            new_right_valid <= take & (seq_kind == NEW_RIGHT);
            rr_valid <= take & seq_kind[1];
            rr_left <= seq_kind == REREAD_LEFT;
            tag_error <= take & mismatch;
            new_flag <= take & mismatch & ~seq_kind[1];
            if (period_start)
                rr_sticky <= 1'b0;
            else if (take & mismatch & seq_kind[1])
                rr_sticky <= 1'b1;
            rr_flag <= rr_sticky | (mismatch & seq_kind[1]);
        end
    end

    // Hand on the beat
    always_ff @(posedge clk) begin
        beat_data <= fifo_data[read_ptr];
        beat_col <= seq_col;
    end

endmodule
