// Schedule edge ROM

module fec_engine_edge_rom (
    input  [1:0] row,
    input  [4:0] edge_index,
    output [1:0] coupling,
    output [4:0] column,
    output [5:0] shift
);

    reg [12:0] entry;

    // Look up coupling d, block column j and circulant shift S[d][j]
    always @(*) begin
        case ({row, edge_index})
            {2'd0, 5'd0}: entry = {2'd0, 5'd3, 6'd39};
            {2'd0, 5'd1}: entry = {2'd0, 5'd0, 6'd37};
            {2'd0, 5'd2}: entry = {2'd0, 5'd18, 6'd38};
            {2'd0, 5'd3}: entry = {2'd0, 5'd6, 6'd47};
            {2'd0, 5'd4}: entry = {2'd0, 5'd21, 6'd7};
            {2'd0, 5'd5}: entry = {2'd0, 5'd9, 6'd24};
            {2'd0, 5'd6}: entry = {2'd1, 5'd2, 6'd24};
            {2'd0, 5'd7}: entry = {2'd0, 5'd12, 6'd45};
            {2'd0, 5'd8}: entry = {2'd1, 5'd5, 6'd5};
            {2'd0, 5'd9}: entry = {2'd0, 5'd15, 6'd44};
            {2'd0, 5'd10}: entry = {2'd1, 5'd8, 6'd0};
            {2'd0, 5'd11}: entry = {2'd1, 5'd17, 6'd52};
            {2'd0, 5'd12}: entry = {2'd1, 5'd11, 6'd37};
            {2'd0, 5'd13}: entry = {2'd1, 5'd20, 6'd15};
            {2'd0, 5'd14}: entry = {2'd1, 5'd14, 6'd48};
            {2'd0, 5'd15}: entry = {2'd1, 5'd23, 6'd54};
            {2'd0, 5'd16}: entry = {2'd2, 5'd10, 6'd48};
            {2'd0, 5'd17}: entry = {2'd2, 5'd1, 6'd24};
            {2'd0, 5'd18}: entry = {2'd2, 5'd13, 6'd27};
            {2'd0, 5'd19}: entry = {2'd2, 5'd4, 6'd51};
            {2'd0, 5'd20}: entry = {2'd2, 5'd16, 6'd18};
            {2'd0, 5'd21}: entry = {2'd2, 5'd7, 6'd32};
            {2'd0, 5'd22}: entry = {2'd2, 5'd22, 6'd54};
            {2'd0, 5'd23}: entry = {2'd2, 5'd19, 6'd40};
            {2'd1, 5'd0}: entry = {2'd0, 5'd7, 6'd29};
            {2'd1, 5'd1}: entry = {2'd0, 5'd1, 6'd4};
            {2'd1, 5'd2}: entry = {2'd0, 5'd10, 6'd54};
            {2'd1, 5'd3}: entry = {2'd0, 5'd4, 6'd29};
            {2'd1, 5'd4}: entry = {2'd0, 5'd13, 6'd63};
            {2'd1, 5'd5}: entry = {2'd0, 5'd22, 6'd1};
            {2'd1, 5'd6}: entry = {2'd0, 5'd16, 6'd46};
            {2'd1, 5'd7}: entry = {2'd1, 5'd0, 6'd45};
            {2'd1, 5'd8}: entry = {2'd0, 5'd19, 6'd21};
            {2'd1, 5'd9}: entry = {2'd1, 5'd3, 6'd0};
            {2'd1, 5'd10}: entry = {2'd1, 5'd6, 6'd38};
            {2'd1, 5'd11}: entry = {2'd1, 5'd15, 6'd16};
            {2'd1, 5'd12}: entry = {2'd1, 5'd9, 6'd31};
            {2'd1, 5'd13}: entry = {2'd1, 5'd21, 6'd24};
            {2'd1, 5'd14}: entry = {2'd1, 5'd12, 6'd28};
            {2'd1, 5'd15}: entry = {2'd2, 5'd5, 6'd4};
            {2'd1, 5'd16}: entry = {2'd1, 5'd18, 6'd60};
            {2'd1, 5'd17}: entry = {2'd2, 5'd8, 6'd57};
            {2'd1, 5'd18}: entry = {2'd2, 5'd2, 6'd10};
            {2'd1, 5'd19}: entry = {2'd2, 5'd11, 6'd10};
            {2'd1, 5'd20}: entry = {2'd2, 5'd20, 6'd56};
            {2'd1, 5'd21}: entry = {2'd2, 5'd14, 6'd43};
            {2'd1, 5'd22}: entry = {2'd2, 5'd23, 6'd35};
            {2'd1, 5'd23}: entry = {2'd2, 5'd17, 6'd50};
            {2'd2, 5'd0}: entry = {2'd0, 5'd8, 6'd54};
            {2'd2, 5'd1}: entry = {2'd0, 5'd2, 6'd63};
            {2'd2, 5'd2}: entry = {2'd0, 5'd11, 6'd41};
            {2'd2, 5'd3}: entry = {2'd0, 5'd5, 6'd26};
            {2'd2, 5'd4}: entry = {2'd0, 5'd14, 6'd42};
            {2'd2, 5'd5}: entry = {2'd0, 5'd20, 6'd57};
            {2'd2, 5'd6}: entry = {2'd0, 5'd17, 6'd63};
            {2'd2, 5'd7}: entry = {2'd1, 5'd4, 6'd53};
            {2'd2, 5'd8}: entry = {2'd0, 5'd23, 6'd63};
            {2'd2, 5'd9}: entry = {2'd1, 5'd10, 6'd13};
            {2'd2, 5'd10}: entry = {2'd1, 5'd1, 6'd23};
            {2'd2, 5'd11}: entry = {2'd1, 5'd13, 6'd10};
            {2'd2, 5'd12}: entry = {2'd1, 5'd7, 6'd35};
            {2'd2, 5'd13}: entry = {2'd1, 5'd16, 6'd49};
            {2'd2, 5'd14}: entry = {2'd1, 5'd19, 6'd37};
            {2'd2, 5'd15}: entry = {2'd1, 5'd22, 6'd61};
            {2'd2, 5'd16}: entry = {2'd2, 5'd0, 6'd44};
            {2'd2, 5'd17}: entry = {2'd2, 5'd3, 6'd26};
            {2'd2, 5'd18}: entry = {2'd2, 5'd6, 6'd14};
            {2'd2, 5'd19}: entry = {2'd2, 5'd15, 6'd44};
            {2'd2, 5'd20}: entry = {2'd2, 5'd9, 6'd49};
            {2'd2, 5'd21}: entry = {2'd2, 5'd18, 6'd43};
            {2'd2, 5'd22}: entry = {2'd2, 5'd12, 6'd14};
            {2'd2, 5'd23}: entry = {2'd2, 5'd21, 6'd56};
            default: entry = 13'd0;
        endcase
    end

    assign coupling = entry[12:11];
    assign column = entry[10:6];
    assign shift = entry[5:0];

endmodule
