// Reorder SRAM clock gate check

module sram_gate_check;

    localparam int CYCLES = 200000;

    logic clk = 1'b0;
    logic enable = 1'b0;
    logic write = 1'b0;
    logic [7:0] address = '0;
    logic [63:0] write_data = '0;
    wire [63:0] read_data_gated;
    wire [63:0] read_data_open;
    int reads = 0;
    int errors = 0;

    always #1 clk = ~clk;

    fec_sram_256x64 gated (
        .clk (clk), .enable (enable), .write (write), .address (address),
        .write_data (write_data), .read_data (read_data_gated)
    );

    fec_sram_256x64_open open (
        .clk (clk), .enable (enable), .write (write), .address (address),
        .write_data (write_data), .read_data (read_data_open)
    );

    // Drive random accesses, in about half of the cycles, a third of them writes
    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle > 0 && read_data_gated !== read_data_open) begin
                errors++;
                if (errors <= 5)
                    $display("sram gate check: cycle %0d, gated %h, open %h", cycle, read_data_gated, read_data_open);
            end
            if (enable && !write)
                reads++;
            enable = $urandom_range(0, 1);
            write = ($urandom_range(0, 2) == 0);
            address = $urandom_range(0, 255);
            write_data = {$urandom, $urandom};
        end
        $display("sram gate check: %0d cycles, %0d reads, %0d differences in the read data", CYCLES, reads, errors);
        if (errors == 0)
            $display("CHECK PASS");
        else
            $display("CHECK FAIL");
        $finish;
    end

endmodule
