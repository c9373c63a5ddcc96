`default_nettype none

// Table command engine. It holds the staging registers and one command, and sends a token
// down the pipeline with the first bubble it may take. Each memory port does the command's
// access as the token passes its stage, and read data are captured into the staging
// registers in the next cycle. INIT sends one token per bubble, each with its own index.

module mau_table_engine (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         command_write,
    input  wire         abort_write,
    input  wire [2:0]   command_opcode,
    input  wire [1:0]   command_way,
    input  wire [7:0]   command_index,
    input  wire [3:0]   staging_match_write,
    input  wire [1:0]   staging_action_write,
    input  wire [7:0]   staging_instruction_write,
    input  wire [1:0]   staging_counter_write,
    input  wire [31:0]  write_data,

    output wire         pending,
    output reg          waiting,
    output reg          aborted,
    output reg  [127:0] staging_match,
    output reg  [63:0]  staging_action,
    output reg  [255:0] staging_instruction,
    output reg  [63:0]  staging_counter,

    input  wire         bubble_s0,
    output wire [3:0]   table_match_enable,
    output wire [3:0]   table_match_write,
    output wire [7:0]   table_match_index,
    output wire [127:0] table_match_data,
    input  wire [511:0] match_read_data,
    output wire [3:0]   table_action_enable,
    output wire [3:0]   table_action_write,
    output wire [7:0]   table_action_index,
    output wire [63:0]  table_action_data,
    input  wire [255:0] action_read_data,
    output wire         table_instruction_enable,
    output wire         table_instruction_write,
    output wire [5:0]   table_instruction_index,
    output wire [255:0] table_instruction_data,
    input  wire [255:0] instruction_read_data,
    output wire [1:0]   table_counter_read,
    output wire [6:0]   table_counter_read_index,
    input  wire [127:0] counter_read_data,
    output wire [1:0]   table_counter_write,
    output wire [6:0]   table_counter_write_index,
    output wire [63:0]  table_counter_write_data
);

    localparam [2:0] WRITE_ENTRY   = 3'd1;
    localparam [2:0] READ_ENTRY    = 3'd2;
    localparam [2:0] WRITE_INSTR   = 3'd3;
    localparam [2:0] READ_INSTR    = 3'd4;
    localparam [2:0] WRITE_COUNTER = 3'd5;
    localparam [2:0] READ_COUNTER  = 3'd6;
    localparam [2:0] INIT          = 3'd7;

    // Command register
    reg  [2:0] opcode;
    reg  [1:0] way;
    reg  [7:0] index;
    wire       command_clk;

    mau_clock_gate u_gate_command (
        .clk       (clk),
        .enable    (command_write | core_reset),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        if (core_reset) begin
            opcode <= 3'd0;
            way    <= 2'd0;
            index  <= 8'd0;
        end else begin
            opcode <= command_opcode;
            way    <= command_way;
            index  <= command_index;
        end
    end

    wire is_init          = opcode == INIT;
    wire is_entry         = (opcode == WRITE_ENTRY) | (opcode == READ_ENTRY);
    wire is_instruction   = (opcode == WRITE_INSTR) | (opcode == READ_INSTR);
    wire [3:0] way_select = 4'b0001 << way;
    wire [1:0] salu_select = 2'b01 << way[0];

    // Bubble take
    reg        token_s1;
    reg        token_s2;
    reg        token_s3;
    reg        token_s4;
    reg  [1:0] waiting_age;
    reg  [7:0] init_index;

    // The first bubble we may take is the one sampled two edges after the command was written
    wire take       = waiting & waiting_age[1] & bubble_s0;
    wire last_take  = ~is_init | (init_index == 8'hFF);
    wire abort_hit  = abort_write & waiting & ~(take & last_take);

    assign pending = waiting | token_s1 | token_s2 | token_s3 | token_s4;

    always @(posedge clk) begin
        if (core_reset) begin
            waiting <= 1'b0;
            aborted <= 1'b0;
        end else if (command_write) begin
            waiting <= 1'b1;
            aborted <= 1'b0;
        end else if (abort_hit) begin
            waiting <= 1'b0;
            aborted <= 1'b1;
        end else if (take & last_take) begin
            waiting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        waiting_age <= {waiting_age[0], waiting};
    end

    always @(posedge clk) begin
        if (command_write)
            init_index <= 8'd0;
        else if (take)
            init_index <= init_index + 8'd1;
    end

    // Token pipeline
    always @(posedge clk) begin
        if (core_reset) begin
            token_s1 <= 1'b0;
            token_s2 <= 1'b0;
            token_s3 <= 1'b0;
            token_s4 <= 1'b0;
        end else begin
            token_s1 <= take;
            token_s2 <= token_s1;
            token_s3 <= token_s2;
            token_s4 <= token_s3;
        end
    end

    // Entry write between the match and action banks
    // These two stages have no reset. A WRITE_ENTRY whose match word went in must also
    // write its action word, or a core reset in between would pair a new key with old
    // action data. The reset clears token_s1 within a cycle, so these flush to zero.
    reg  [3:0] entry_write_s2;
    reg  [3:0] entry_write_s3;

    always @(posedge clk) begin
        entry_write_s2 <= (token_s1 & (opcode == WRITE_ENTRY)) ? way_select : 4'd0;
        entry_write_s3 <= entry_write_s2;
    end

    reg  [7:0] token_index_s1;
    reg  [7:0] token_index_s2;
    reg  [7:0] token_index_s3;
    reg  [7:0] token_index_s4;
    wire       token_clk;

    mau_clock_gate u_gate_token (
        .clk       (clk),
        .enable    (take | token_s1 | token_s2 | token_s3 | (|entry_write_s2)),
        .scan_en   (scan_en),
        .gated_clk (token_clk)
    );

    always @(posedge token_clk) begin
        token_index_s1 <= is_init ? init_index : index;
        token_index_s2 <= token_index_s1;
        token_index_s3 <= token_index_s2;
        token_index_s4 <= token_index_s3;
    end

    // Match banks at stage 1
    wire [3:0] match_ways = is_init ? 4'b1111 : way_select;
    wire       match_write = is_init | (opcode == WRITE_ENTRY);

    assign table_match_enable = (token_s1 & (is_init | is_entry)) ? match_ways : 4'd0;
    assign table_match_write  = (token_s1 & match_write) ? match_ways : 4'd0;
    assign table_match_index  = token_index_s1;
    assign table_match_data   = is_init ? 128'd0 : staging_match;

    // Action and instruction banks and counter read at stage 3
    assign table_action_enable      = ((token_s3 & (opcode == READ_ENTRY)) ? way_select : 4'd0) | entry_write_s3;
    assign table_action_write       = entry_write_s3;
    assign table_action_index       = token_index_s3;
    assign table_action_data        = staging_action;
    assign table_instruction_enable = token_s3 & is_instruction;
    assign table_instruction_write  = token_s3 & (opcode == WRITE_INSTR);
    assign table_instruction_index  = token_index_s3[5:0];
    assign table_instruction_data   = staging_instruction;
    assign table_counter_read       = (token_s3 & (opcode == READ_COUNTER)) ? salu_select : 2'd0;
    assign table_counter_read_index = token_index_s3[6:0];

    // Counter write at stage 4
    // The regfiles hold 128 words, so INIT tokens from index 128 on write no counter
    wire [1:0] counter_write_salus = is_init ? {2{~token_index_s4[7]}} : salu_select;
    wire       counter_write       = is_init | (opcode == WRITE_COUNTER);

    assign table_counter_write       = (token_s4 & counter_write) ? counter_write_salus : 2'd0;
    assign table_counter_write_index = token_index_s4[6:0];
    assign table_counter_write_data  = is_init ? 64'd0 : staging_counter;

    // Read captures
    wire capture_match       = token_s2 & (opcode == READ_ENTRY);
    wire capture_action      = token_s4 & (opcode == READ_ENTRY);
    wire capture_instruction = token_s4 & (opcode == READ_INSTR);
    wire capture_counter     = token_s4 & (opcode == READ_COUNTER);

    // Staging registers
    wire staging_match_clk;
    wire staging_action_clk;
    wire staging_instruction_clk;
    wire staging_counter_clk;

    mau_clock_gate u_gate_staging_match (
        .clk       (clk),
        .enable    (capture_match | (|staging_match_write)),
        .scan_en   (scan_en),
        .gated_clk (staging_match_clk)
    );

    always @(posedge staging_match_clk) begin : load_match
        integer word;

        if (capture_match) begin
            staging_match <= match_read_data[128 * way +: 128];
        end else begin
            for (word = 0; word < 4; word = word + 1) begin
                if (staging_match_write[word])
                    staging_match[32 * word +: 32] <= write_data;
            end
        end
    end

    mau_clock_gate u_gate_staging_action (
        .clk       (clk),
        .enable    (capture_action | (|staging_action_write)),
        .scan_en   (scan_en),
        .gated_clk (staging_action_clk)
    );

    always @(posedge staging_action_clk) begin : load_action
        integer word;

        if (capture_action) begin
            staging_action <= action_read_data[64 * way +: 64];
        end else begin
            for (word = 0; word < 2; word = word + 1) begin
                if (staging_action_write[word])
                    staging_action[32 * word +: 32] <= write_data;
            end
        end
    end

    mau_clock_gate u_gate_staging_instruction (
        .clk       (clk),
        .enable    (capture_instruction | (|staging_instruction_write)),
        .scan_en   (scan_en),
        .gated_clk (staging_instruction_clk)
    );

    always @(posedge staging_instruction_clk) begin : load_instruction
        integer word;

        if (capture_instruction) begin
            staging_instruction <= instruction_read_data;
        end else begin
            for (word = 0; word < 8; word = word + 1) begin
                if (staging_instruction_write[word])
                    staging_instruction[32 * word +: 32] <= write_data;
            end
        end
    end

    mau_clock_gate u_gate_staging_counter (
        .clk       (clk),
        .enable    (capture_counter | (|staging_counter_write)),
        .scan_en   (scan_en),
        .gated_clk (staging_counter_clk)
    );

    always @(posedge staging_counter_clk) begin : load_counter
        integer word;

        if (capture_counter) begin
            staging_counter <= counter_read_data[64 * way[0] +: 64];
        end else begin
            for (word = 0; word < 2; word = word + 1) begin
                if (staging_counter_write[word])
                    staging_counter[32 * word +: 32] <= write_data;
            end
        end
    end

endmodule

`default_nettype wire
