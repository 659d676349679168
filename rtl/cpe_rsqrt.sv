// Reciprocal square root of a column norm
//
// The norm N (value N * 2^(2 * half_exponent)) is normalized by an even shift
// to xq in [2^22, 2^24), a 96-entry table gives the first estimate r0, and one
// Newton step gives r1, so that 1 / sqrt(N * 2^(2 * half_exponent)) is
// r1 * 2^-(15 + G). The table also holds r0 * r0, which saves the squaring.
// Each product is split into pieces of at most 12 x 10 bits whose sums are
// taken in the following stages. Eight register stages follow N, and r1 is
// clamped on its way out, into the register that takes it.
module cpe_rsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [39:0] in_norm,
  input  logic [6:0]  in_half_exponent,
  output logic        out_valid,
  output logic [14:0] out_r1,
  output logic [7:0]  out_g
);

  logic [8:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], in_valid};
    end
  end

  assign out_valid = valid[8];

  // Stage gates
  logic [8:1] stage_clock;

  for (genvar s = 1; s <= 8; s++) begin : g_gate
    logic enable;

    if (s == 1) begin : g_first
      assign enable = in_valid | rst;
    end else begin : g_later
      assign enable = valid[s-1] | rst;
    end

    cpe_clock_gate u_gate (.clk(clk), .en(enable), .test_en(scan_en), .gclk(stage_clock[s]));
  end

  // Stage 1: j = (bitlen(N) - 1) / 2
  logic [4:0]  top_pair;
  logic [39:0] norm1;
  logic [4:0]  pair1;
  logic [7:0]  g1;

  always_comb begin
    top_pair = 5'd0;
    for (int b = 0; b < 40; b++) begin
      if (in_norm[b]) begin
        top_pair = 5'(b / 2);
      end
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    norm1 <= in_norm;
    pair1 <= top_pair;
    g1 <= 8'(top_pair) + 8'(signed'(in_half_exponent));
  end

  // Stage 2: xq = N * 2^(22 - 2j), taken as the top bits of N shifted left by
  // 60 - 2j so that the shift is never negative
  logic [23:0] justified;
  logic [23:0] xq2;
  logic [7:0]  g2;

  assign justified = 24'(({22'd0, norm1} << {5'd30 - pair1, 1'b0}) >> 38);

  always_ff @(posedge stage_clock[2]) begin
    xq2 <= justified;
    g2 <= g1;
  end

  // Stage 3: table of r0 and r0 * r0
  logic [44:0] table_entry;
  logic [23:0] xq3;
  logic [14:0] r0_3;
  logic [29:0] square3;
  logic [7:0]  g3;

  always_comb begin
    case (xq2[23:17])
      7'd32: table_entry = {15'd32515, 30'd1057225225};
      7'd33: table_entry = {15'd32026, 30'd1025664676};
      7'd34: table_entry = {15'd31558, 30'd995907364};
      7'd35: table_entry = {15'd31111, 30'd967894321};
      7'd36: table_entry = {15'd30682, 30'd941385124};
      7'd37: table_entry = {15'd30270, 30'd916272900};
      7'd38: table_entry = {15'd29874, 30'd892455876};
      7'd39: table_entry = {15'd29494, 30'd869896036};
      7'd40: table_entry = {15'd29127, 30'd848382129};
      7'd41: table_entry = {15'd28774, 30'd827943076};
      7'd42: table_entry = {15'd28434, 30'd808492356};
      7'd43: table_entry = {15'd28105, 30'd789891025};
      7'd44: table_entry = {15'd27787, 30'd772117369};
      7'd45: table_entry = {15'd27480, 30'd755150400};
      7'd46: table_entry = {15'd27183, 30'd738915489};
      7'd47: table_entry = {15'd26895, 30'd723341025};
      7'd48: table_entry = {15'd26617, 30'd708464689};
      7'd49: table_entry = {15'd26346, 30'd694111716};
      7'd50: table_entry = {15'd26084, 30'd680375056};
      7'd51: table_entry = {15'd25830, 30'd667188900};
      7'd52: table_entry = {15'd25583, 30'd654489889};
      7'd53: table_entry = {15'd25342, 30'd642216964};
      7'd54: table_entry = {15'd25109, 30'd630461881};
      7'd55: table_entry = {15'd24882, 30'd619113924};
      7'd56: table_entry = {15'd24660, 30'd608115600};
      7'd57: table_entry = {15'd24445, 30'd597558025};
      7'd58: table_entry = {15'd24235, 30'd587335225};
      7'd59: table_entry = {15'd24031, 30'd577488961};
      7'd60: table_entry = {15'd23831, 30'd567916561};
      7'd61: table_entry = {15'd23637, 30'd558707769};
      7'd62: table_entry = {15'd23447, 30'd549761809};
      7'd63: table_entry = {15'd23262, 30'd541120644};
      7'd64: table_entry = {15'd23080, 30'd532686400};
      7'd65: table_entry = {15'd22904, 30'd524593216};
      7'd66: table_entry = {15'd22731, 30'd516698361};
      7'd67: table_entry = {15'd22562, 30'd509043844};
      7'd68: table_entry = {15'd22396, 30'd501580816};
      7'd69: table_entry = {15'd22235, 30'd494395225};
      7'd70: table_entry = {15'd22077, 30'd487393929};
      7'd71: table_entry = {15'd21922, 30'd480574084};
      7'd72: table_entry = {15'd21770, 30'd473932900};
      7'd73: table_entry = {15'd21621, 30'd467467641};
      7'd74: table_entry = {15'd21476, 30'd461218576};
      7'd75: table_entry = {15'd21333, 30'd455096889};
      7'd76: table_entry = {15'd21193, 30'd449143249};
      7'd77: table_entry = {15'd21056, 30'd443355136};
      7'd78: table_entry = {15'd20921, 30'd437688241};
      7'd79: table_entry = {15'd20789, 30'd432182521};
      7'd80: table_entry = {15'd20660, 30'd426835600};
      7'd81: table_entry = {15'd20533, 30'd421604089};
      7'd82: table_entry = {15'd20408, 30'd416486464};
      7'd83: table_entry = {15'd20285, 30'd411481225};
      7'd84: table_entry = {15'd20165, 30'd406627225};
      7'd85: table_entry = {15'd20047, 30'd401882209};
      7'd86: table_entry = {15'd19930, 30'd397204900};
      7'd87: table_entry = {15'd19816, 30'd392673856};
      7'd88: table_entry = {15'd19704, 30'd388247616};
      7'd89: table_entry = {15'd19594, 30'd383924836};
      7'd90: table_entry = {15'd19485, 30'd379665225};
      7'd91: table_entry = {15'd19378, 30'd375506884};
      7'd92: table_entry = {15'd19273, 30'd371448529};
      7'd93: table_entry = {15'd19170, 30'd367488900};
      7'd94: table_entry = {15'd19068, 30'd363588624};
      7'd95: table_entry = {15'd18968, 30'd359785024};
      7'd96: table_entry = {15'd18870, 30'd356076900};
      7'd97: table_entry = {15'd18773, 30'd352425529};
      7'd98: table_entry = {15'd18677, 30'd348830329};
      7'd99: table_entry = {15'd18583, 30'd345327889};
      7'd100: table_entry = {15'd18490, 30'd341880100};
      7'd101: table_entry = {15'd18399, 30'd338523201};
      7'd102: table_entry = {15'd18309, 30'd335219481};
      7'd103: table_entry = {15'd18220, 30'd331968400};
      7'd104: table_entry = {15'd18133, 30'd328805689};
      7'd105: table_entry = {15'd18047, 30'd325694209};
      7'd106: table_entry = {15'd17962, 30'd322633444};
      7'd107: table_entry = {15'd17878, 30'd319622884};
      7'd108: table_entry = {15'd17795, 30'd316662025};
      7'd109: table_entry = {15'd17714, 30'd313785796};
      7'd110: table_entry = {15'd17634, 30'd310957956};
      7'd111: table_entry = {15'd17554, 30'd308142916};
      7'd112: table_entry = {15'd17476, 30'd305410576};
      7'd113: table_entry = {15'd17399, 30'd302725201};
      7'd114: table_entry = {15'd17323, 30'd300086329};
      7'd115: table_entry = {15'd17248, 30'd297493504};
      7'd116: table_entry = {15'd17174, 30'd294946276};
      7'd117: table_entry = {15'd17100, 30'd292410000};
      7'd118: table_entry = {15'd17028, 30'd289952784};
      7'd119: table_entry = {15'd16957, 30'd287539849};
      7'd120: table_entry = {15'd16886, 30'd285136996};
      7'd121: table_entry = {15'd16817, 30'd282811489};
      7'd122: table_entry = {15'd16748, 30'd280495504};
      7'd123: table_entry = {15'd16680, 30'd278222400};
      7'd124: table_entry = {15'd16613, 30'd275991769};
      7'd125: table_entry = {15'd16546, 30'd273770116};
      7'd126: table_entry = {15'd16481, 30'd271623361};
      7'd127: table_entry = {15'd16416, 30'd269485056};
      default: table_entry = '0;
    endcase
  end

  always_ff @(posedge stage_clock[3]) begin
    xq3 <= xq2;
    r0_3 <= table_entry[44:30];
    square3 <= table_entry[29:0];
    g3 <= g2;
  end

  // Stage 4: xq * r0^2 as six 12 x 10 products
  logic [21:0] product4 [2][3];
  logic [14:0] r0_4;
  logic [7:0]  g4;

  always_ff @(posedge stage_clock[4]) begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 3; b++) begin
        product4[a][b] <= xq3[12*a +: 12] * square3[10*b +: 10];
      end
    end
    r0_4 <= r0_3;
    g4 <= g3;
  end

  // Stage 5: the products summed in pairs
  logic [43:0] pair5 [3];
  logic [14:0] r0_5;
  logic [7:0]  g5;

  always_ff @(posedge stage_clock[5]) begin
    for (int b = 0; b < 3; b++) begin
      pair5[b] <= 44'(product4[0][b]) + (44'(product4[1][b]) << 12);
    end
    r0_5 <= r0_4;
    g5 <= g4;
  end

  // Stage 6: w = (xq * r0^2) >> 22
  logic [31:0] w;
  logic [31:0] w6;
  logic [14:0] r0_6;
  logic [7:0]  g6;

  assign w = 32'((54'(pair5[0]) + (54'(pair5[1]) << 10) + (54'(pair5[2]) << 20)) >> 22);

  always_ff @(posedge stage_clock[6]) begin
    w6 <= w;
    r0_6 <= r0_5;
    g6 <= g5;
  end

  // Stage 7: r0 * w as four 15 x 8 products
  logic [22:0] product7 [4];
  logic [14:0] r0_7;
  logic [7:0]  g7;

  always_ff @(posedge stage_clock[7]) begin
    for (int i = 0; i < 4; i++) begin
      product7[i] <= r0_6 * w6[8*i +: 8];
    end
    r0_7 <= r0_6;
    g7 <= g6;
  end

  // Stage 8: r0 * d = r0 * 3 * 2^30 - r0 * w
  logic signed [48:0] newton8;
  logic        [7:0]  g8;
  logic        [48:0] r0_times_w;
  logic        [48:0] r0_times_three;

  assign r0_times_w = 49'(product7[0]) + (49'(product7[1]) << 8) + (49'(product7[2]) << 16) + (49'(product7[3]) << 24);
  assign r0_times_three = (49'(r0_7) << 31) + (49'(r0_7) << 30);

  always_ff @(posedge stage_clock[8]) begin
    newton8 <= signed'(r0_times_three - r0_times_w);
    g8 <= g7;
  end

  // Out: r1 = clamp((r0 * d) >> 31, 1, 32767)
  logic signed [17:0] quotient;

  assign quotient = 18'(newton8 >>> 31);

  always_comb begin
    if (quotient < 18'sd1) begin
      out_r1 = 15'd1;
    end else if (quotient > 18'sd32767) begin
      out_r1 = 15'd32767;
    end else begin
      out_r1 = quotient[14:0];
    end
  end

  assign out_g = g8;

endmodule
