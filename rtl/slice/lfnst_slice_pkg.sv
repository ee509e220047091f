// Shared encodings and arithmetic of the search slice.
package lfnst_slice_pkg;

  // COST WIDTHS
  // Over every QP and 16-bit value, term(v) is at most 151,019,552, below
  // 2^28 (checked by exhaustion of the quantizer). A split covers at most 1024
  // positions and none of its totals exceeds the sum of their terms, so the
  // totals stay below 2^38. Ex is at most 48 * 2^30, below 2^36, so a term
  // with the dropped energy added stays below 2^36, and a running candidate
  // cost or budget (16 terms and the dropped energy at most, against a best
  // below 2^33) fits 38 bits with its sign.
  localparam int TERM_BITS = 28;
  localparam int ENERGY_BITS = 36;
  localparam int SUM_BITS = 38;

  // STRIP DESCRIPTION
  typedef struct packed {
    logic [7:0] cu;
    logic [1:0] strip;
    logic       last_strip;
    logic [2:0] width;          // size code, side 1 << code
    logic [2:0] height;
    logic       transposed;
    logic [1:0] set;
    logic [5:0] qp;
    logic       lf48;           // LF length 48
    logic       lf16;           // LF length 16
    logic       out16;          // 16 secondary outputs, else 8
    logic [4:0] beats;
  } strip_info_t;

  // COLUMN PIPELINE TAG
  typedef struct packed {
    logic       valid;
    logic       parity;         // toggles from strip to strip
    logic       inverse;
    logic       kernel;         // 0 kernel 1, 1 kernel 2
    logic       split;          // context, one per split
    logic [3:0] row;
    logic [1:0] chunk;
    logic       first;
    logic       last;
    logic       final_word;
    logic       lf48;
    logic [5:0] qp;
  } column_tag_t;

  // HEADER DECODE
  function automatic logic [1:0] lfnst_set(input logic [6:0] mode);
    if (mode <= 7'd1)
      return 2'd0;
    if (mode <= 7'd12)
      return 2'd1;
    if (mode <= 7'd23)
      return 2'd2;
    if (mode <= 7'd44)
      return 2'd3;
    if (mode <= 7'd55)
      return 2'd2;
    return 2'd1;
  endfunction

  function automatic logic mode_transposed(input logic [6:0] mode);
    return mode > 7'd34;
  endfunction

  // The mode arrives decoded, as its transpose and kernel set.
  function automatic strip_info_t decode_header(
    input logic [7:0] cu,
    input logic [1:0] strip,
    input logic       last_strip,
    input logic [2:0] width,
    input logic [2:0] height,
    input logic       transposed,
    input logic [1:0] set,
    input logic [5:0] qp
  );
    strip_info_t info;
    logic [2:0] side;
    side = (width < height) ? width : height;
    info.cu = cu;
    info.strip = strip;
    info.last_strip = last_strip;
    info.width = width;
    info.height = height;
    info.transposed = transposed;
    info.set = set;
    info.qp = qp;
    info.lf48 = (side >= 3'd3);
    info.lf16 = (side == 3'd2);
    info.out16 = !((width == 3'd2 && height == 3'd2) || (width == 3'd3 && height == 3'd3));
    info.beats = 5'(9'd1 << (width + height - 3'd4));
    return info;
  endfunction

  // LF VECTOR POSITION OF A RASTER POSITION
  // Returns {in_region, index}: whether raster position `position` of the strip is
  // in the LF region, and which entry of x it is.
  function automatic logic [6:0] lf_slot(
    input logic [2:0] width,
    input logic [2:0] height,
    input logic       transposed,
    input logic [7:0] position
  );
    logic [7:0] row;
    logic [7:0] column;
    logic [7:0] r;
    logic [7:0] q;
    logic [2:0] side;
    logic       in_region;
    logic [5:0] index;
    row = position >> width;
    column = position & ((8'd1 << width) - 8'd1);
    r = transposed ? column : row;
    q = transposed ? row : column;
    side = (width < height) ? width : height;
    in_region = 1'b0;
    index = 6'd0;
    // Entries 0 to 31 are rows 0 to 3 at eight a row, entries 32 to 47 rows
    // 4 to 7 at four a row, so the index is made of the low bits of r and q.
    if (side >= 3'd3) begin
      in_region = r[7:3] == 5'd0 && q[7:3] == 5'd0 && !(r[2] && q[2]);
      index = r[2] ? {2'b10, r[1:0], q[1:0]} : {1'b0, r[1:0], q[2:0]};
    end else if (side == 3'd2) begin
      in_region = r[7:2] == 6'd0 && q[7:2] == 6'd0;
      index = {2'b00, r[1:0], q[1:0]};
    end
    return {in_region, index};
  endfunction

  // Lane k of any beat of any strip can only reach a few LF entries, listed in
  // bit 48k + j. The table lets the capture and readout muxes drop the rest.
  function automatic logic [767:0] lf_reach();
    logic [767:0] reach;
    logic [6:0] slot;
    reach = '0;
    for (int width = 0; width < 6; width++)
      for (int height = 0; height < 6; height++)
        if (width + height >= 4 && width + height <= 8)
          for (int transposed = 0; transposed < 2; transposed++)
            for (int beat = 0; beat < (1 << (width + height - 4)); beat++)
              for (int lane = 0; lane < 16; lane++) begin
                slot = lf_slot(3'(width), 3'(height), 1'(transposed), 8'(16 * beat + lane));
                if (slot[6])
                  reach[48 * lane + slot[5:0]] = 1'b1;
              end
    return reach;
  endfunction

  // SECONDARY OUTPUT AT A RASTER POSITION
  // Returns {in_region, output}: output i sits at (i/4, i%4), or (i%4, i/4) when
  // transposed, and only outputs below 8 exist for 4x4 and 8x8 strips.
  function automatic logic [4:0] output_slot(
    input logic [2:0] width,
    input logic       transposed,
    input logic       out16,
    input logic [7:0] position
  );
    logic [7:0] row;
    logic [7:0] column;
    logic [3:0] index;
    logic       in_region;
    row = position >> width;
    column = position & ((8'd1 << width) - 8'd1);
    index = transposed ? {column[1:0], row[1:0]} : {row[1:0], column[1:0]};
    in_region = row[7:2] == 6'd0 && column[7:2] == 6'd0 && (out16 || !index[3]);
    return {in_region, index};
  endfunction

  // Lane k of a quarter beat can only hold a few secondary outputs, listed in
  // bit 16k + i, so the level readout muxes drop the rest.
  function automatic logic [63:0] output_reach();
    logic [63:0] reach;
    logic [4:0]  slot;
    logic        out16;
    reach = '0;
    for (int width = 0; width < 6; width++)
      for (int height = 0; height < 6; height++)
        if (width + height >= 4 && width + height <= 8)
          for (int transposed = 0; transposed < 2; transposed++)
            for (int position = 0; position < (1 << (width + height)); position++) begin
              out16 = !((width == 2 && height == 2) || (width == 3 && height == 3));
              slot = output_slot(3'(width), 1'(transposed), out16, 8'(position));
              if (slot[4])
                reach[16 * (position % 4) + slot[3:0]] = 1'b1;
            end
    return reach;
  endfunction

  // QUANTIZER CONSTANTS
  function automatic logic [3:0] qp_per(input logic [5:0] qp);
    return 4'((12'(qp) * 12'd43) >> 8);
  endfunction

  function automatic logic [2:0] qp_rem(input logic [5:0] qp);
    return 3'(qp - 6'(6 * qp_per(qp)));
  endfunction

  function automatic logic [14:0] quant_scale(input logic [2:0] rem);
    case (rem)
      3'd0: return 15'd26214;
      3'd1: return 15'd23302;
      3'd2: return 15'd20560;
      3'd3: return 15'd18396;
      3'd4: return 15'd16384;
      default: return 15'd14564;
    endcase
  endfunction

  function automatic logic [6:0] dequant_scale(input logic [2:0] rem);
    case (rem)
      3'd0: return 7'd40;
      3'd1: return 7'd45;
      3'd2: return 7'd51;
      3'd3: return 7'd57;
      3'd4: return 7'd64;
      default: return 7'd72;
    endcase
  endfunction

  // Largest magnitude that quantizes to level 0: a*Q < 171 << (6 + per).
  function automatic logic [9:0] zero_limit(input logic [5:0] qp);
    logic [9:0] limit;
    limit = 10'd0;
    case (qp)
      6'd8: limit = 10'd1;
      6'd9: limit = 10'd1;
      6'd10: limit = 10'd1;
      6'd11: limit = 10'd1;
      6'd12: limit = 10'd1;
      6'd13: limit = 10'd1;
      6'd14: limit = 10'd2;
      6'd15: limit = 10'd2;
      6'd16: limit = 10'd2;
      6'd17: limit = 10'd3;
      6'd18: limit = 10'd3;
      6'd19: limit = 10'd3;
      6'd20: limit = 10'd4;
      6'd21: limit = 10'd4;
      6'd22: limit = 10'd5;
      6'd23: limit = 10'd6;
      6'd24: limit = 10'd6;
      6'd25: limit = 10'd7;
      6'd26: limit = 10'd8;
      6'd27: limit = 10'd9;
      6'd28: limit = 10'd10;
      6'd29: limit = 10'd12;
      6'd30: limit = 10'd13;
      6'd31: limit = 10'd15;
      6'd32: limit = 10'd17;
      6'd33: limit = 10'd19;
      6'd34: limit = 10'd21;
      6'd35: limit = 10'd24;
      6'd36: limit = 10'd26;
      6'd37: limit = 10'd30;
      6'd38: limit = 10'd34;
      6'd39: limit = 10'd38;
      6'd40: limit = 10'd42;
      6'd41: limit = 10'd48;
      6'd42: limit = 10'd53;
      6'd43: limit = 10'd60;
      6'd44: limit = 10'd68;
      6'd45: limit = 10'd76;
      6'd46: limit = 10'd85;
      6'd47: limit = 10'd96;
      6'd48: limit = 10'd106;
      6'd49: limit = 10'd120;
      6'd50: limit = 10'd136;
      6'd51: limit = 10'd152;
      6'd52: limit = 10'd170;
      6'd53: limit = 10'd192;
      6'd54: limit = 10'd213;
      6'd55: limit = 10'd240;
      6'd56: limit = 10'd272;
      6'd57: limit = 10'd304;
      6'd58: limit = 10'd341;
      6'd59: limit = 10'd384;
      6'd60: limit = 10'd427;
      6'd61: limit = 10'd480;
      6'd62: limit = 10'd545;
      6'd63: limit = 10'd609;
      default: limit = 10'd0;
    endcase
    return limit;
  endfunction

  // Squares of the dequantizer scales.
  function automatic logic [12:0] dequant_square(input logic [2:0] rem);
    case (rem)
      3'd0: return 13'd1600;
      3'd1: return 13'd2025;
      3'd2: return 13'd2601;
      3'd3: return 13'd3249;
      3'd4: return 13'd4096;
      default: return 13'd5184;
    endcase
  endfunction

  function automatic logic [19:0] lagrange(input logic [5:0] qp);
    logic [32:0] wide;
    logic [19:0] value;
    wide = 33'(dequant_square(qp_rem(qp))) << (2 * qp_per(qp));
    value = 20'(wide >> 13);
    return (value == 20'd0) ? 20'd1 : value;
  endfunction

  // Position of the top set bit plus one, 0 for a zero magnitude.
  function automatic logic [3:0] level_length(input logic [14:0] magnitude);
    logic [3:0] length;
    length = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      if (magnitude[bit_index])
        length = 4'(bit_index + 1);
    return length;
  endfunction

  // Kernel entry times coefficient by radix-4 Booth recoding of the entry:
  // four rows of 0, 1 or 2 times the coefficient, each possibly inverted,
  // and a fifth row with the +1 of every inverted row. The rows are summed in
  // carry-save form by the caller.
  function automatic logic [4:0][23:0] booth_rows(input logic [7:0] entry, input logic [15:0] coefficient);
    logic [8:0]       digits;
    logic [2:0]       group;
    logic [16:0]      multiple;
    logic             negate;
    logic [4:0][23:0] rows;
    digits = {entry, 1'b0};
    rows = '0;
    for (int k = 0; k < 4; k++) begin
      group = digits[2 * k +: 3];
      case (group)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {coefficient[15], coefficient};
        3'b011, 3'b100: multiple = {coefficient, 1'b0};
        default: multiple = '0;
      endcase
      negate = group[2] && group != 3'b111;
      rows[k] = 24'($signed(multiple ^ {17{negate}})) << (2 * k);
      rows[4][2 * k] = negate;
    end
    return rows;
  endfunction

  // Rows of a square: each cross product x[i]*x[j] is formed once and
  // doubled, so a square has about half the partial products of a general
  // multiply. Unused high input bits are tied to zero and drop out.
  function automatic logic [15:0][31:0] square_rows(input logic [15:0] value);
    logic [15:0][31:0] rows;
    logic [31:0]       row;
    for (int i = 0; i < 16; i++) begin
      row = '0;
      row[2 * i] = value[i];
      for (int j = i + 1; j < 16; j++)
        row[i + j + 1] = value[i] & value[j];
      rows[i] = row;
    end
    return rows;
  endfunction

  // A value fits when its bits 31 to 15 all match.
  function automatic logic signed [15:0] clip16(input logic signed [31:0] value);
    if (value[31:15] == '0 || value[31:15] == '1)
      return value[15:0];
    return value[31] ? -16'sd32768 : 16'sd32767;
  endfunction

endpackage
