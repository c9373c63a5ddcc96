`default_nettype none

// Core half of the ring crossing and the core registers. A new request toggle from the ring
// is accepted by copying the held request, the register access runs in the next cycle, and
// the response is loaded as the acknowledge toggles. While the core is in reset, or sees the
// ring in reset, it follows the request toggle without running anything, so that no request
// runs twice or is reported done without running.

module mau_control (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         request_toggle,
    input  wire         request_write,
    input  wire [15:0]  request_address,
    input  wire [31:0]  request_data,
    input  wire         ring_down,
    output reg          acknowledge_toggle,
    output reg  [1:0]   response_status,
    output reg  [31:0]  response_data,
    output reg          core_down,

    output reg  [34:0]  key_select,
    output reg  [31:0]  hash_seed,
    output reg  [9:0]   salu_field,
    output reg  [5:0]   default_instruction,
    output reg  [63:0]  default_action,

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

    localparam [1:0] STATUS_OK    = 2'd0;
    localparam [1:0] STATUS_ERROR = 2'd3;

    // Core reset is stretched to 16 cycles before requests are taken again
    localparam [4:0] STRETCH_CYCLES = 5'd16;

    // Crossing from the ring
    wire request_sync;
    wire ring_down_sync;

    mau_sync u_sync_request (
        .clk      (clk),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    mau_sync u_sync_ring_down (
        .clk      (clk),
        .data_in  (ring_down),
        .data_out (ring_down_sync)
    );

    // Handshake
    reg        seen;
    reg  [4:0] stretch_count;
    reg        access_valid;

    wire stretching = stretch_count != 5'd0;
    wire accept     = ~core_reset & ~stretching & ~ring_down_sync & (request_sync != seen);

    // Every toggle is taken as seen, run or not
    always @(posedge clk) begin
        seen <= request_sync;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            stretch_count <= STRETCH_CYCLES;
        end else if (stretching) begin
            stretch_count <= stretch_count - 5'd1;
            if (stretch_count == 5'd1)
                acknowledge_toggle <= request_sync;
        end else if (ring_down_sync) begin
            acknowledge_toggle <= request_sync;
        end else if (access_valid) begin
            acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    always @(posedge clk) begin
        core_down <= core_reset | stretching;
    end

    always @(posedge clk) begin
        if (core_reset)
            access_valid <= 1'b0;
        else
            access_valid <= accept;
    end

    // Request copy
    reg        access_write;
    reg [15:0] access_address;
    reg [31:0] access_data;
    wire       access_clk;

    mau_clock_gate u_gate_access (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (access_clk)
    );

    always @(posedge access_clk) begin
        access_write   <= request_write;
        access_address <= request_address;
        access_data    <= request_data;
    end

    // Address decode, eight registers to a group
    wire       core_space = access_address[15:8] == 8'h01;
    wire [4:0] group      = access_address[7:3];
    wire [7:0] member     = 8'b0000_0001 << access_address[2:0];

    wire in_0100 = core_space & (group == 5'h00);
    wire in_0108 = core_space & (group == 5'h01);
    wire in_0110 = core_space & (group == 5'h02);
    wire in_0118 = core_space & (group == 5'h03);
    wire in_0120 = core_space & (group == 5'h04);
    wire in_0130 = core_space & (group == 5'h06);

    wire [6:0] select_key                 = in_0100 ? member[6:0] : 7'd0;
    wire [3:0] select_seed                = in_0108 ? member[3:0] : 4'd0;
    wire       select_salu_field          = in_0108 & member[4];
    wire       select_default_instruction = in_0108 & member[5];
    wire [1:0] select_default_action      = in_0108 ? member[7:6] : 2'd0;
    wire [3:0] select_staging_match       = in_0110 ? member[3:0] : 4'd0;
    wire [1:0] select_staging_action      = in_0110 ? member[5:4] : 2'd0;
    wire [7:0] select_staging_instruction = in_0118 ? member : 8'd0;
    wire [1:0] select_staging_counter     = in_0120 ? member[1:0] : 2'd0;
    wire       select_command             = in_0130 & member[0];
    wire       select_abort               = in_0130 & member[1];

    wire select_config  = (|select_key) | (|select_seed) | select_salu_field | select_default_instruction | (|select_default_action);
    wire select_staging = (|select_staging_match) | (|select_staging_action) | (|select_staging_instruction) | (|select_staging_counter);
    wire select_any     = select_config | select_staging | select_command | select_abort;

    // Refusals
    wire       pending;
    wire       waiting;
    wire       aborted;
    wire [3:0] command_opcode = access_data[3:0];
    wire       command_legal  = (command_opcode != 4'd0) & ~command_opcode[3];

    wire write_refused = (select_staging & pending) | (select_command & (pending | ~command_legal));
    wire write_ok      = select_any & ~write_refused;
    wire read_ok       = select_any & ~select_abort;
    wire access_ok     = access_write ? write_ok : read_ok;
    wire write_strobe  = access_valid & access_write & write_ok;

    // Read data
    wire [127:0] staging_match;
    wire [63:0]  staging_action;
    wire [255:0] staging_instruction;
    wire [63:0]  staging_counter;
    reg  [31:0]  read_value;

    // The selects are one-hot, so the read mux is a plain AND-OR
    always @(*) begin : read_select
        integer item;

        read_value = {29'd0, aborted, waiting, pending} & {32{select_command}};
        for (item = 0; item < 7; item = item + 1)
            read_value = read_value | ({27'd0, key_select[5 * item +: 5]} & {32{select_key[item]}});
        for (item = 0; item < 4; item = item + 1)
            read_value = read_value | ({24'd0, hash_seed[8 * item +: 8]} & {32{select_seed[item]}});
        read_value = read_value | ({19'd0, salu_field[9:5], 3'd0, salu_field[4:0]} & {32{select_salu_field}});
        read_value = read_value | ({26'd0, default_instruction} & {32{select_default_instruction}});
        for (item = 0; item < 2; item = item + 1)
            read_value = read_value | (default_action[32 * item +: 32] & {32{select_default_action[item]}});
        for (item = 0; item < 4; item = item + 1)
            read_value = read_value | (staging_match[32 * item +: 32] & {32{select_staging_match[item]}});
        for (item = 0; item < 2; item = item + 1)
            read_value = read_value | (staging_action[32 * item +: 32] & {32{select_staging_action[item]}});
        for (item = 0; item < 8; item = item + 1)
            read_value = read_value | (staging_instruction[32 * item +: 32] & {32{select_staging_instruction[item]}});
        for (item = 0; item < 2; item = item + 1)
            read_value = read_value | (staging_counter[32 * item +: 32] & {32{select_staging_counter[item]}});
    end

    // Response
    wire response_clk;

    mau_clock_gate u_gate_response (
        .clk       (clk),
        .enable    (access_valid),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        response_status <= access_ok ? STATUS_OK : STATUS_ERROR;
        response_data   <= (access_ok & ~access_write) ? read_value : 32'd0;
    end

    // Configuration registers
    wire config_clk;

    mau_clock_gate u_gate_config (
        .clk       (clk),
        .enable    ((write_strobe & select_config) | core_reset),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always @(posedge config_clk) begin : load_config
        integer item;

        if (core_reset) begin
            key_select          <= 35'd0;
            hash_seed           <= 32'd0;
            salu_field          <= 10'd0;
            default_instruction <= 6'd0;
            default_action      <= 64'd0;
        end else begin
            for (item = 0; item < 7; item = item + 1) begin
                if (select_key[item])
                    key_select[5 * item +: 5] <= access_data[4:0];
            end
            for (item = 0; item < 4; item = item + 1) begin
                if (select_seed[item])
                    hash_seed[8 * item +: 8] <= access_data[7:0];
            end
            if (select_salu_field)
                salu_field <= {access_data[12:8], access_data[4:0]};
            if (select_default_instruction)
                default_instruction <= access_data[5:0];
            for (item = 0; item < 2; item = item + 1) begin
                if (select_default_action[item])
                    default_action[32 * item +: 32] <= access_data;
            end
        end
    end

    // Table commands
    mau_table_engine u_table_engine (
        .clk                       (clk),
        .core_reset                (core_reset),
        .scan_en                   (scan_en),
        .command_write             (write_strobe & select_command),
        .abort_write               (write_strobe & select_abort),
        .command_opcode            (access_data[2:0]),
        .command_way               (access_data[5:4]),
        .command_index             (access_data[15:8]),
        .staging_match_write       ({4{write_strobe}} & select_staging_match),
        .staging_action_write      ({2{write_strobe}} & select_staging_action),
        .staging_instruction_write ({8{write_strobe}} & select_staging_instruction),
        .staging_counter_write     ({2{write_strobe}} & select_staging_counter),
        .write_data                (access_data),
        .pending                   (pending),
        .waiting                   (waiting),
        .aborted                   (aborted),
        .staging_match             (staging_match),
        .staging_action            (staging_action),
        .staging_instruction       (staging_instruction),
        .staging_counter           (staging_counter),
        .bubble_s0                 (bubble_s0),
        .table_match_enable        (table_match_enable),
        .table_match_write         (table_match_write),
        .table_match_index         (table_match_index),
        .table_match_data          (table_match_data),
        .match_read_data           (match_read_data),
        .table_action_enable       (table_action_enable),
        .table_action_write        (table_action_write),
        .table_action_index        (table_action_index),
        .table_action_data         (table_action_data),
        .action_read_data          (action_read_data),
        .table_instruction_enable  (table_instruction_enable),
        .table_instruction_write   (table_instruction_write),
        .table_instruction_index   (table_instruction_index),
        .table_instruction_data    (table_instruction_data),
        .instruction_read_data     (instruction_read_data),
        .table_counter_read        (table_counter_read),
        .table_counter_read_index  (table_counter_read_index),
        .counter_read_data         (counter_read_data),
        .table_counter_write       (table_counter_write),
        .table_counter_write_index (table_counter_write_index),
        .table_counter_write_data  (table_counter_write_data)
    );

endmodule

`default_nettype wire
