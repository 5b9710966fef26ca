// Register file write gate check

module regfile_gate_check;

    localparam int CYCLES = 200000;

    logic clk = 1'b0;
    logic read = 1'b0;
    logic [5:0] read_address = '0;
    logic write = 1'b0;
    logic [5:0] write_address = '0;
    logic [63:0] write_data = '0;
    wire [63:0] read_data_gated;
    wire [63:0] read_data_open;
    int reads = 0;
    int errors = 0;

    always #1 clk = ~clk;

    fec_regfile_64x64 gated (
        .clk (clk), .read (read), .read_address (read_address), .read_data (read_data_gated),
        .write (write), .write_address (write_address), .write_data (write_data)
    );

    fec_regfile_64x64_open open (
        .clk (clk), .read (read), .read_address (read_address), .read_data (read_data_open),
        .write (write), .write_address (write_address), .write_data (write_data)
    );

    // Drive random accesses, writes in about a quarter of the cycles
    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle > 0 && read_data_gated !== read_data_open) begin
                errors++;
                if (errors <= 5)
                    $display("regfile gate check: cycle %0d, gated %h, open %h", cycle, read_data_gated, read_data_open);
            end
            if (read)
                reads++;
            read = $urandom_range(0, 1);
            read_address = $urandom_range(0, 63);
            write = ($urandom_range(0, 3) == 0);
            write_address = $urandom_range(0, 63);
            write_data = {$urandom, $urandom};
        end
        $display("regfile gate check: %0d cycles, %0d reads compared, %0d differences", CYCLES, reads, errors);
        if (errors == 0)
            $display("CHECK PASS");
        else
            $display("CHECK FAIL");
        $finish;
    end

endmodule
