// Simulation model of the ECP5 DP16KD block RAM in the modes the synthesized netlist uses.
module DP16KD (
    input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
    input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
    output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
    output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

    parameter integer DATA_WIDTH_A = 18;
    parameter integer DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter GSR = "ENABLED";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter INIT_DATA = "STATIC";
    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    // ARRAY
    // 1,024 words of 18 bits, the x18 view of the block. INITVAL_nn holds
    // words 16 nn to 16 nn + 15, each in a 20-bit field.
    reg [17:0] mem [0:1023];

    task automatic load_init(input integer block, input [319:0] value);
        integer k;
        for (k = 0; k < 16; k = k + 1)
            mem[16 * block + k] = value[20 * k +: 18];
    endtask

    initial begin
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
            DATA_WIDTH_A != DATA_WIDTH_B)
            $fatal(1, "DP16KD %m: mode not modelled");
        load_init(0, INITVAL_00);
        load_init(1, INITVAL_01);
        load_init(2, INITVAL_02);
        load_init(3, INITVAL_03);
        load_init(4, INITVAL_04);
        load_init(5, INITVAL_05);
        load_init(6, INITVAL_06);
        load_init(7, INITVAL_07);
        load_init(8, INITVAL_08);
        load_init(9, INITVAL_09);
        load_init(10, INITVAL_0A);
        load_init(11, INITVAL_0B);
        load_init(12, INITVAL_0C);
        load_init(13, INITVAL_0D);
        load_init(14, INITVAL_0E);
        load_init(15, INITVAL_0F);
        load_init(16, INITVAL_10);
        load_init(17, INITVAL_11);
        load_init(18, INITVAL_12);
        load_init(19, INITVAL_13);
        load_init(20, INITVAL_14);
        load_init(21, INITVAL_15);
        load_init(22, INITVAL_16);
        load_init(23, INITVAL_17);
        load_init(24, INITVAL_18);
        load_init(25, INITVAL_19);
        load_init(26, INITVAL_1A);
        load_init(27, INITVAL_1B);
        load_init(28, INITVAL_1C);
        load_init(29, INITVAL_1D);
        load_init(30, INITVAL_1E);
        load_init(31, INITVAL_1F);
        load_init(32, INITVAL_20);
        load_init(33, INITVAL_21);
        load_init(34, INITVAL_22);
        load_init(35, INITVAL_23);
        load_init(36, INITVAL_24);
        load_init(37, INITVAL_25);
        load_init(38, INITVAL_26);
        load_init(39, INITVAL_27);
        load_init(40, INITVAL_28);
        load_init(41, INITVAL_29);
        load_init(42, INITVAL_2A);
        load_init(43, INITVAL_2B);
        load_init(44, INITVAL_2C);
        load_init(45, INITVAL_2D);
        load_init(46, INITVAL_2E);
        load_init(47, INITVAL_2F);
        load_init(48, INITVAL_30);
        load_init(49, INITVAL_31);
        load_init(50, INITVAL_32);
        load_init(51, INITVAL_33);
        load_init(52, INITVAL_34);
        load_init(53, INITVAL_35);
        load_init(54, INITVAL_36);
        load_init(55, INITVAL_37);
        load_init(56, INITVAL_38);
        load_init(57, INITVAL_39);
        load_init(58, INITVAL_3A);
        load_init(59, INITVAL_3B);
        load_init(60, INITVAL_3C);
        load_init(61, INITVAL_3D);
        load_init(62, INITVAL_3E);
        load_init(63, INITVAL_3F);
    end

    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    reg  [17:0] doa = 18'd0;
    reg  [17:0] dob = 18'd0;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

    // NARROW MODES
    // A word of width 9 or 4 is a field of one 18-bit word. In the x36 mode
    // port A writes DIA and DIB through four byte enables on ADA[3:0] and
    // port B reads into DOA and DOB. Word n is held in 18-bit words 2n (low
    // half) and 2n + 1, which is the INITVAL order that Yosys writes.
    function automatic [17:0] field_mask(input integer width, input [13:0] ad);
        case (width)
            18:      field_mask = {{9{ad[1]}}, {9{ad[0]}}};
            9:       field_mask = ad[3] ? 18'h3FE00 : 18'h001FF;
            4:       field_mask = 18'hF << (ad[2] ? 9 : 0) << (ad[3] ? 4 : 0);
            default: field_mask = 18'd0;
        endcase
    endfunction

    function automatic [9:0] word_of(input integer width, input [13:0] ad);
        case (width)
            18:      word_of = ad[13:4];
            9:       word_of = ad[13:4];
            4:       word_of = ad[13:4];
            default: word_of = {ad[13:5], 1'b0};
        endcase
    endfunction

    function automatic [17:0] spread(input integer width, input [13:0] ad, input [17:0] data);
        case (width)
            9:       spread = {2{data[8:0]}};
            4:       spread = {2{1'b0, data[3:0], data[3:0]}};
            default: spread = data;
        endcase
    endfunction

    function automatic [17:0] pick(input integer width, input [13:0] ad, input [17:0] word);
        case (width)
            9:       pick = ad[3] ? {9'd0, word[17:9]} : {9'd0, word[8:0]};
            4:       pick = {14'd0, 4'((word >> (ad[2] ? 9 : 0)) >> (ad[3] ? 4 : 0))};
            default: pick = word;
        endcase
    endfunction

    // PORT A
    always @(posedge CLKA)
        if (CEA) begin
            if (DATA_WIDTH_A == 36) begin
                if (WEA) begin
                    mem[word_of(36, ada)]       <= (mem[word_of(36, ada)] & ~{{9{ada[1]}}, {9{ada[0]}}}) |
                                                   (dia & {{9{ada[1]}}, {9{ada[0]}}});
                    mem[word_of(36, ada) + 1]   <= (mem[word_of(36, ada) + 1] & ~{{9{ada[3]}}, {9{ada[2]}}}) |
                                                   (dib & {{9{ada[3]}}, {9{ada[2]}}});
                end
            end else if (WEA) begin
                mem[word_of(DATA_WIDTH_A, ada)] <= (mem[word_of(DATA_WIDTH_A, ada)] & ~field_mask(DATA_WIDTH_A, ada)) |
                                                   (spread(DATA_WIDTH_A, ada, dia) & field_mask(DATA_WIDTH_A, ada));
                if (WRITEMODE_A == "WRITETHROUGH")
                    doa <= pick(DATA_WIDTH_A, ada, spread(DATA_WIDTH_A, ada, dia));
                else if (WRITEMODE_A == "READBEFOREWRITE")
                    doa <= pick(DATA_WIDTH_A, ada, mem[word_of(DATA_WIDTH_A, ada)]);
            end else
                doa <= pick(DATA_WIDTH_A, ada, mem[word_of(DATA_WIDTH_A, ada)]);
        end

    // PORT B
    always @(posedge CLKB)
        if (CEB) begin
            if (DATA_WIDTH_B == 36) begin
                doa <= mem[word_of(36, adb)];
                dob <= mem[word_of(36, adb) + 1];
            end else if (WEB) begin
                mem[word_of(DATA_WIDTH_B, adb)] <= (mem[word_of(DATA_WIDTH_B, adb)] & ~field_mask(DATA_WIDTH_B, adb)) |
                                                   (spread(DATA_WIDTH_B, adb, dib) & field_mask(DATA_WIDTH_B, adb));
                if (WRITEMODE_B == "WRITETHROUGH")
                    dob <= pick(DATA_WIDTH_B, adb, spread(DATA_WIDTH_B, adb, dib));
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    dob <= pick(DATA_WIDTH_B, adb, mem[word_of(DATA_WIDTH_B, adb)]);
            end else
                dob <= pick(DATA_WIDTH_B, adb, mem[word_of(DATA_WIDTH_B, adb)]);
        end

endmodule
