// SALU against its mutated copy, same inputs, with the state that must agree
module salu_equivalence (
    input wire         clk,
    input wire         first_step,
    input wire         core_reset,
    input wire         scan_en,
    input wire         update_s3,
    input wire [6:0]   index_s3,
    input wire [4:0]   field_select,
    input wire [511:0] vector_s3,
    input wire         valid_s4,
    input wire         table_read,
    input wire [6:0]   table_read_index,
    input wire         table_write,
    input wire [6:0]   table_write_index,
    input wire [63:0]  table_write_data
);

wire [63:0] read_data_original;
wire [63:0] read_data_mutant;
wire [31:0] result_original;
wire [31:0] result_mutant;

mau_salu original (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .update_s3(update_s3),
    .index_s3(index_s3),
    .field_select(field_select),
    .vector_s3(vector_s3),
    .valid_s4(valid_s4),
    .table_read(table_read),
    .table_read_index(table_read_index),
    .table_write(table_write),
    .table_write_index(table_write_index),
    .table_write_data(table_write_data),
    .read_data(read_data_original),
    .result_s5(result_original)
);

mau_salu_mutant mutant (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .update_s3(update_s3),
    .index_s3(index_s3),
    .field_select(field_select),
    .vector_s3(vector_s3),
    .valid_s4(valid_s4),
    .table_read(table_read),
    .table_read_index(table_read_index),
    .table_write(table_write),
    .table_write_index(table_write_index),
    .table_write_data(table_write_data),
    .read_data(read_data_mutant),
    .result_s5(result_mutant)
);

// No pin is ever X in two-valued logic, so the model's corruption branch can't be taken.
defparam original.u_counter_bank.u_ram.corrupt_mem_on_X_p = 0;
defparam mutant.u_counter_bank.u_ram.corrupt_mem_on_X_p = 0;

// A read was asked for at the last edge. It starts high because the first cycle shows
// the start state, which both copies share.
reg read_requested = 1'b1;

always @(posedge clk)
    read_requested <= update_s3 | table_read;

// goals at the ports
always @* begin
    result_agrees: assert (result_original == result_mutant);
    if (read_requested)
        read_data_agrees: assert (read_data_original == read_data_mutant);
end

// same start state
always @* begin
    if (first_step) begin
        assume (original.update_s4 == mutant.update_s4);
        assume (original.read_index_s4 == mutant.read_index_s4);
        assume (original.field_s4 == mutant.field_s4);
        assume (original.forward_valid == mutant.forward_valid);
        assume (original.forward_index == mutant.forward_index);
        assume (original.forward_data == mutant.forward_data);
        assume (original.result_s5 == mutant.result_s5);
        assume (original.u_counter_bank.u_ram.rdata_out == mutant.u_counter_bank.u_ram.rdata_out);
        assume (original.u_gate_read.u_icg.enable_latched == mutant.u_gate_read.u_icg.enable_latched);
        assume (original.u_gate_forward.u_icg.enable_latched == mutant.u_gate_forward.u_icg.enable_latched);
        assume (original.u_gate_s5.u_icg.enable_latched == mutant.u_gate_s5.u_icg.enable_latched);
    end
end

// Lemmas. The state that the extra reads change (read_index_s4, field_s4, the regfile
// output) must agree only after a requested read, and the copy of the last write only
// while it is valid.
always @* begin
    assert (original.update_s4 == mutant.update_s4);
    assert (original.forward_valid == mutant.forward_valid);
    if (original.forward_valid) begin
        assert (original.forward_index == mutant.forward_index);
        assert (original.forward_data == mutant.forward_data);
    end
    if (original.update_s4 | read_requested) begin
        assert (original.read_index_s4 == mutant.read_index_s4);
        assert (original.field_s4 == mutant.field_s4);
    end
    if (read_requested)
        assert (original.u_counter_bank.u_ram.rdata_out == mutant.u_counter_bank.u_ram.rdata_out);
end

genvar word;

for (word = 0; word < 128; word = word + 1) begin : gen_word
    always @* begin
        if (first_step)
            assume (original.u_counter_bank.u_ram.mem[word] == mutant.u_counter_bank.u_ram.mem[word]);
        assert (original.u_counter_bank.u_ram.mem[word] == mutant.u_counter_bank.u_ram.mem[word]);
    end
end

endmodule
