// Puttyroot-ECC reference model

package puttyroot_model_pkg;

  typedef logic [63:0] beat_t;
  typedef beat_t frame_beats_t [592];
  typedef beat_t frame_data_t [512];
  typedef beat_t frame_output_t [513];

  typedef logic [9:0] symbol_t;
  typedef logic [591:0] row_bits_t;
  typedef logic [79:0] syndromes_t;
  typedef symbol_t polynomial_t [17];
  typedef symbol_t column_t [64];

  typedef struct packed {
    logic ok;
    logic [4:0] length;
    logic [9:0] count;
    logic [39:0] terms;
    row_bits_t roots;
  } row_result_t;

  localparam int ROW_LENGTH = 592;
  localparam int ROW_DATA_BITS = 512;
  localparam int FRAME_ROWS = 64;
  localparam int FIELD_ORDER = 1023;

  // A package function is inlined by Verilator at every call, which made a
  // testbench build take minutes. The work is therefore done in static
  // methods of a class, which it compiles once.
  class codec;

    // field tables and encoder matrices, built on first use
    static symbol_t exp_table [2046];
    static int log_table [1024];
    static syndromes_t bit_syndromes [592];
    static logic [79:0] parity_solver [3][80];
    static polynomial_t column_generator [2];
    static bit prepared = 1'b0;

    // GF(2^10) arithmetic

    static function symbol_t field_multiply(symbol_t a, symbol_t b);
      if (!prepared) begin
        prepare();
      end
      if (a == '0 || b == '0) begin
        return '0;
      end
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function symbol_t field_power(int exponent);
      int e;
      if (!prepared) begin
        prepare();
      end
      e = exponent % FIELD_ORDER;
      if (e < 0) begin
        e = e + FIELD_ORDER;
      end
      return exp_table[e];
    endfunction

    static function symbol_t field_inverse(symbol_t a);
      if (!prepared) begin
        prepare();
      end
      if (a == '0) begin
        $fatal(1, "field_inverse of zero");
      end
      return exp_table[FIELD_ORDER - log_table[a]];
    endfunction

    static function symbol_t field_divide(symbol_t a, symbol_t b);
      return field_multiply(a, field_inverse(b));
    endfunction

    // Polynomials

    static function symbol_t evaluate(polynomial_t p, symbol_t x);
      symbol_t value;
      value = '0;
      for (int k = 16; k >= 0; k--) begin
        value = field_multiply(value, x) ^ p[k];
      end
      return value;
    endfunction

    static function polynomial_t multiply_polynomials(polynomial_t a, polynomial_t b);
      polynomial_t product;
      for (int k = 0; k <= 16; k++) begin
        product[k] = '0;
      end
      for (int i = 0; i <= 16; i++) begin
        for (int j = 0; i + j <= 16; j++) begin
          product[i + j] = product[i + j] ^ field_multiply(a[i], b[j]);
        end
      end
      return product;
    endfunction

    static function polynomial_t truncate_polynomial(polynomial_t p, int terms);
      for (int k = terms; k <= 16; k++) begin
        p[k] = '0;
      end
      return p;
    endfunction

    static function polynomial_t derivative(polynomial_t p);
      polynomial_t result;
      for (int k = 0; k <= 16; k++) begin
        result[k] = (k < 16 && k % 2 == 0) ? p[k + 1] : '0;
      end
      return result;
    endfunction

    // Berlekamp-Massey over values[0 .. count-1]

    static function void berlekamp_massey(input symbol_t values [16], input int count,
                                          output polynomial_t locator, output int length);
      polynomial_t previous;
      polynomial_t saved;
      symbol_t discrepancy;
      symbol_t previous_discrepancy;
      symbol_t scale;
      int shift;

      for (int k = 0; k <= 16; k++) begin
        locator[k] = '0;
        previous[k] = '0;
      end
      locator[0] = 10'd1;
      previous[0] = 10'd1;
      length = 0;
      shift = 1;
      previous_discrepancy = 10'd1;

      for (int n = 0; n < count; n++) begin
        discrepancy = values[n];
        for (int i = 1; i <= length; i++) begin
          discrepancy = discrepancy ^ field_multiply(locator[i], values[n - i]);
        end

        if (discrepancy == '0) begin
          shift = shift + 1;
        end else begin
          scale = field_divide(discrepancy, previous_discrepancy);
          saved = locator;
          for (int k = 0; k + shift <= 16; k++) begin
            locator[k + shift] = locator[k + shift] ^ field_multiply(scale, previous[k]);
          end
          if (2 * length <= n) begin
            length = n + 1 - length;
            previous = saved;
            previous_discrepancy = discrepancy;
            shift = 1;
          end else begin
            shift = shift + 1;
          end
        end
      end
    endfunction

    // Table set-up

    // Invert the map from parity bits c_(size-1) .. c_0 to the low size
    // syndrome bits by Gaussian elimination.
    static function void build_parity_solver(int group);
      logic [79:0] left [80];
      logic [79:0] right [80];
      logic [79:0] swap;
      int size;
      int pivot;

      // load the system
      size = 40 + 20 * group;
      for (int b = 0; b < 80; b++) begin
        left[b] = '0;
        right[b] = '0;
        if (b < size) begin
          right[b][b] = 1'b1;
          for (int i = 0; i < size; i++) begin
            left[b][i] = bit_syndromes[ROW_LENGTH - 1 - i][b];
          end
        end
      end

      // reduce to the identity
      for (int column = 0; column < size; column++) begin
        pivot = -1;
        for (int b = column; b < size; b++) begin
          if (pivot < 0 && left[b][column]) begin
            pivot = b;
          end
        end
        if (pivot < 0) begin
          $fatal(1, "parity map of %0d bits is singular", size);
        end
        swap = left[pivot];
        left[pivot] = left[column];
        left[column] = swap;
        swap = right[pivot];
        right[pivot] = right[column];
        right[column] = swap;
        for (int b = 0; b < size; b++) begin
          if (b != column && left[b][column]) begin
            left[b] = left[b] ^ left[column];
            right[b] = right[b] ^ right[column];
          end
        end
      end

      for (int i = 0; i < 80; i++) begin
        parity_solver[group][i] = right[i];
      end
    endfunction

    static function void build_column_generators();
      polynomial_t generator;
      polynomial_t factor;
      for (int g = 0; g < 2; g++) begin
        for (int k = 0; k <= 16; k++) begin
          generator[k] = '0;
          factor[k] = '0;
        end
        generator[0] = 10'd1;
        factor[1] = 10'd1;
        for (int m = 1; m <= 8 - 4 * g; m++) begin
          factor[0] = field_power(m);
          generator = multiply_polynomials(generator, factor);
        end
        column_generator[g] = generator;
      end
    endfunction

    static function void prepare();
      symbol_t value;
      int exponent;
      if (prepared) begin
        return;
      end

      // build exponent and log tables
      value = 10'd1;
      for (int i = 0; i < FIELD_ORDER; i++) begin
        exp_table[i] = value;
        exp_table[i + FIELD_ORDER] = value;
        log_table[value] = i;
        value = {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
      end
      log_table[0] = 0;

      // tabulate the odd syndromes of one bit at each sent position
      for (int s = 0; s < ROW_LENGTH; s++) begin
        for (int j = 0; j < 8; j++) begin
          exponent = ((2 * j + 1) * (ROW_LENGTH - 1 - s)) % FIELD_ORDER;
          bit_syndromes[s][10 * j +: 10] = exp_table[exponent];
        end
      end
      // Mark the tables ready before the matrices are built, because that
      // set-up calls the field functions, which would otherwise start it again.
      prepared = 1'b1;

      for (int group = 0; group < 3; group++) begin
        build_parity_solver(group);
      end
      build_column_generators();
    endfunction

    // Rows and frames

    // A row spans at most 11 beats and starts at bit 0, 16, 32 or 48 of its first beat.
    static function row_bits_t row_of_frame(frame_beats_t beats, int row);
      logic [703:0] window;
      int first;
      first = (ROW_LENGTH * row) / 64;
      for (int i = 0; i < 11; i++) begin
        window[64 * i +: 64] = (first + i < 592) ? beats[first + i] : '0;
      end
      return window[(ROW_LENGTH * row) % 64 +: ROW_LENGTH];
    endfunction

    static function void place_row(ref frame_beats_t beats, input int row, input row_bits_t bits);
      logic [703:0] window;
      int first;
      first = (ROW_LENGTH * row) / 64;
      window = 704'(bits) << ((ROW_LENGTH * row) % 64);
      for (int i = 0; i < 11; i++) begin
        if (first + i < 592) begin
          beats[first + i] = beats[first + i] | window[64 * i +: 64];
        end
      end
    endfunction

    static function syndromes_t syndromes_of_row(row_bits_t row);
      syndromes_t result;
      if (!prepared) begin
        prepare();
      end
      result = '0;
      for (int s = 0; s < ROW_LENGTH; s++) begin
        if (row[s]) begin
          result = result ^ bit_syndromes[s];
        end
      end
      return result;
    endfunction

    static function syndromes_t row_syndromes(frame_beats_t beats, int row);
      return syndromes_of_row(row_of_frame(beats, row));
    endfunction

    static function void flip_bit(ref frame_beats_t beats, input int row, input int sent_bit);
      int k;
      k = ROW_LENGTH * row + sent_bit;
      beats[k / 64][k % 64] = ~beats[k / 64][k % 64];
    endfunction

    // Encoder

    // Set parity bits c_(size-1) .. c_0 so that the low size bits of the
    // row's odd syndromes equal those of target.
    static function row_bits_t solve_parity(row_bits_t row, int size, syndromes_t target);
      syndromes_t mismatch;
      int group;
      group = size / 20 - 2;
      for (int i = 0; i < size; i++) begin
        row[ROW_LENGTH - 1 - i] = 1'b0;
      end
      mismatch = syndromes_of_row(row) ^ target;
      for (int i = 0; i < size; i++) begin
        row[ROW_LENGTH - 1 - i] = ^(parity_solver[group][i] & mismatch);
      end
      return row;
    endfunction

    // Fill rows 64-parity .. 63 of a column with systematic RS parity.
    static function column_t column_parity(column_t column, int parity);
      symbol_t work [64];
      symbol_t quotient;
      polynomial_t generator;
      generator = column_generator[parity == 8 ? 0 : 1];
      for (int p = 0; p < 64; p++) begin
        work[p] = (p >= parity) ? column[63 - p] : '0;
      end
      for (int p = 63; p >= parity; p--) begin
        quotient = work[p];
        for (int k = 0; k <= parity; k++) begin
          work[p - parity + k] = work[p - parity + k] ^ field_multiply(quotient, generator[k]);
        end
      end
      for (int p = 0; p < parity; p++) begin
        column[63 - p] = work[p];
      end
      return column;
    endfunction

    static function frame_beats_t encode_frame(frame_data_t data);
      row_bits_t rows [64];
      syndromes_t syndromes [64];
      syndromes_t target;
      column_t column9;
      column_t column11;
      column_t column13;
      column_t column15;
      frame_beats_t beats;

      if (!prepared) begin
        prepare();
      end

      // place data words
      for (int r = 0; r < FRAME_ROWS; r++) begin
        rows[r] = '0;
        for (int w = 0; w < 8; w++) begin
          rows[r][64 * w +: 64] = data[8 * r + w];
        end
      end

      // solve rows 0 to 55
      for (int r = 0; r < 56; r++) begin
        rows[r] = solve_parity(rows[r], 40, '0);
        syndromes[r] = syndromes_of_row(rows[r]);
      end

      // encode the S9 and S11 columns
      for (int r = 0; r < FRAME_ROWS; r++) begin
        column9[r] = (r < 56) ? syndromes[r][49:40] : '0;
        column11[r] = (r < 56) ? syndromes[r][59:50] : '0;
      end
      column9 = column_parity(column9, 8);
      column11 = column_parity(column11, 8);

      // solve rows 56 to 59
      for (int r = 56; r < 60; r++) begin
        target = '0;
        target[49:40] = column9[r];
        target[59:50] = column11[r];
        rows[r] = solve_parity(rows[r], 60, target);
        syndromes[r] = syndromes_of_row(rows[r]);
      end

      // encode the S13 and S15 columns
      for (int r = 0; r < FRAME_ROWS; r++) begin
        column13[r] = (r < 60) ? syndromes[r][69:60] : '0;
        column15[r] = (r < 60) ? syndromes[r][79:70] : '0;
      end
      column13 = column_parity(column13, 4);
      column15 = column_parity(column15, 4);

      // solve rows 60 to 63
      for (int r = 60; r < FRAME_ROWS; r++) begin
        target = '0;
        target[49:40] = column9[r];
        target[59:50] = column11[r];
        target[69:60] = column13[r];
        target[79:70] = column15[r];
        rows[r] = solve_parity(rows[r], 80, target);
      end

      for (int b = 0; b < 592; b++) begin
        beats[b] = '0;
      end
      for (int r = 0; r < FRAME_ROWS; r++) begin
        place_row(beats, r, rows[r]);
      end
      return beats;
    endfunction

    // Row decode

    // Error syndromes of a level: S9 to S15 are replaced by S_j + O_j where the
    // level uses them, and cleared where it does not.
    static function syndromes_t level_syndromes(syndromes_t received, logic [39:0] outer, int level);
      syndromes_t result;
      result = received ^ {outer, 40'b0};
      if (level == 1) begin
        result[79:40] = '0;
      end else if (level == 2) begin
        result[79:60] = '0;
      end
      return result;
    endfunction

    static function row_result_t decode_row(syndromes_t syndromes, int t);
      symbol_t values [16];
      polynomial_t locator;
      int length;
      int count;
      int position;
      row_result_t result;
      symbol_t value;

      if (!prepared) begin
        prepare();
      end
      result = '0;

      // expand S1 to S2t, even ones as squares
      for (int k = 0; k < 16; k++) begin
        values[k] = '0;
      end
      for (int j = 1; j <= 2 * t; j++) begin
        if (j % 2 == 1) begin
          values[j - 1] = syndromes[10 * ((j - 1) / 2) +: 10];
        end else begin
          values[j - 1] = field_multiply(values[j / 2 - 1], values[j / 2 - 1]);
        end
      end

      berlekamp_massey(values, 2 * t, locator, length);
      result.length = 5'(length);
      if (length > t) begin
        return result;
      end

      // search every sent position
      count = 0;
      for (int s = 0; s < ROW_LENGTH; s++) begin
        position = ROW_LENGTH - 1 - s;
        value = evaluate(locator, field_power(-position));
        if (value == '0) begin
          count = count + 1;
          result.roots[s] = 1'b1;
          result.terms[9:0] = result.terms[9:0] ^ field_power(9 * position);
          result.terms[19:10] = result.terms[19:10] ^ field_power(11 * position);
          result.terms[29:20] = result.terms[29:20] ^ field_power(13 * position);
          result.terms[39:30] = result.terms[39:30] ^ field_power(15 * position);
        end
      end
      result.count = 10'(count);
      result.ok = (count == length);
      return result;
    endfunction

    // Outer RS errors-and-erasures decode of one column (row r at position 63 - r)

    static function bit rs_decode_column(input column_t column, input logic [63:0] erased, input int two_t,
                                         output column_t fix, output logic [63:0] error_rows);
      polynomial_t syndromes;
      polynomial_t erasure_locator;
      polynomial_t factor;
      polynomial_t forney;
      polynomial_t error_locator;
      polynomial_t errata_locator;
      polynomial_t evaluator;
      polynomial_t slope;
      symbol_t values [16];
      symbol_t inverse_locator;
      symbol_t denominator;
      int erasures;
      int length;
      int roots;
      bit repeated;

      if (!prepared) begin
        prepare();
      end
      for (int r = 0; r < 64; r++) begin
        fix[r] = '0;
      end
      error_rows = '0;

      // compute syndromes, T_m at index m - 1
      for (int k = 0; k <= 16; k++) begin
        syndromes[k] = '0;
        erasure_locator[k] = '0;
        factor[k] = '0;
      end
      for (int m = 1; m <= two_t; m++) begin
        for (int r = 0; r < 64; r++) begin
          syndromes[m - 1] = syndromes[m - 1] ^ field_multiply(column[r], field_power(m * (63 - r)));
        end
      end

      // build the erasure locator
      erasure_locator[0] = 10'd1;
      factor[0] = 10'd1;
      erasures = 0;
      for (int r = 0; r < 64; r++) begin
        if (erased[r]) begin
          factor[1] = field_power(63 - r);
          erasure_locator = multiply_polynomials(erasure_locator, factor);
          erasures = erasures + 1;
        end
      end
      if (erasures > two_t) begin
        return 1'b0;
      end

      // find the error locator from the Forney syndromes
      forney = truncate_polynomial(multiply_polynomials(erasure_locator, syndromes), two_t);
      for (int k = 0; k < 16; k++) begin
        values[k] = (k < two_t - erasures) ? forney[erasures + k] : '0;
      end
      berlekamp_massey(values, two_t - erasures, error_locator, length);
      if (2 * length > two_t - erasures) begin
        return 1'b0;
      end

      // find errata values by Forney
      errata_locator = multiply_polynomials(error_locator, erasure_locator);
      evaluator = truncate_polynomial(multiply_polynomials(syndromes, errata_locator), two_t);
      slope = derivative(errata_locator);
      roots = 0;
      repeated = 1'b0;
      for (int r = 0; r < 64; r++) begin
        inverse_locator = field_power(r - 63);
        if (evaluate(errata_locator, inverse_locator) == '0) begin
          roots = roots + 1;
          denominator = evaluate(slope, inverse_locator);
          if (denominator == '0) begin
            repeated = 1'b1;
          end else begin
            fix[r] = field_divide(evaluate(evaluator, inverse_locator), denominator);
          end
          error_rows[r] = (evaluate(error_locator, inverse_locator) == '0);
        end
      end

      // A repeated root cannot leave exactly L_s + f distinct roots, so it
      // fails here too.
      if (repeated || roots != length + erasures) begin
        for (int r = 0; r < 64; r++) begin
          fix[r] = '0;
        end
        error_rows = '0;
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Frame decode

    static function frame_output_t decode_frame(frame_beats_t beats, int max_level, int sequence_number);
      row_bits_t rows [64];
      syndromes_t received [64];
      logic [39:0] outer [64];
      int flips_level [64];
      bit failed [64];
      row_result_t result;
      column_t column_a;
      column_t column_b;
      column_t fix_a;
      column_t fix_b;
      logic [63:0] erased;
      logic [63:0] rows_a;
      logic [63:0] rows_b;
      logic [63:0] listed;
      bit columns_ok;
      bit uncorrectable;
      bit finished;
      int last_level;
      int failed_level;
      int level1_failed;
      int level2_rows;
      int level3_rows;
      int corrected;
      int first;
      int undo_level;
      logic [63:0] status;
      frame_output_t out;

      if (!prepared) begin
        prepare();
      end
      last_level = (max_level >= 3) ? 3 : ((max_level == 2) ? 2 : 1);
      uncorrectable = 1'b0;
      finished = 1'b0;
      failed_level = 0;
      level1_failed = 0;
      level2_rows = 0;
      level3_rows = 0;
      corrected = 0;

      // read rows and received syndromes
      for (int r = 0; r < FRAME_ROWS; r++) begin
        rows[r] = row_of_frame(beats, r);
        received[r] = syndromes_of_row(rows[r]);
        outer[r] = received[r][79:40];
        flips_level[r] = 0;
        failed[r] = 1'b0;
      end

      // decode rows with nonzero S1..S7 at level 1
      for (int r = 0; r < FRAME_ROWS; r++) begin
        if (received[r][39:0] != '0) begin
          result = decode_row(level_syndromes(received[r], outer[r], 1), 4);
          if (result.ok) begin
            rows[r][ROW_DATA_BITS - 1:0] = rows[r][ROW_DATA_BITS - 1:0] ^ result.roots[ROW_DATA_BITS - 1:0];
            flips_level[r] = 1;
            outer[r] = received[r][79:40] ^ result.terms;
            corrected = corrected + int'(result.count);
          end else begin
            failed[r] = 1'b1;
            level1_failed = level1_failed + 1;
          end
        end
      end
      if (last_level == 1 && level1_failed > 0) begin
        uncorrectable = 1'b1;
        failed_level = 1;
      end

      // run the outer decode and row passes of levels 2 and 3
      for (int level = 2; level <= last_level; level++) begin
        if (!finished) begin
          first = (level == 2) ? 0 : 20;
          // decode both outer columns
          for (int r = 0; r < FRAME_ROWS; r++) begin
            erased[r] = failed[r];
            column_a[r] = outer[r][first +: 10];
            column_b[r] = outer[r][first + 10 +: 10];
          end
          columns_ok = rs_decode_column(column_a, erased, (level == 2) ? 8 : 4, fix_a, rows_a);
          if (columns_ok) begin
            columns_ok = rs_decode_column(column_b, erased, (level == 2) ? 8 : 4, fix_b, rows_b);
          end

          if (!columns_ok) begin
            uncorrectable = 1'b1;
            failed_level = level;
            finished = 1'b1;
          end else begin
            // add the fixes to the stored symbols
            listed = erased | rows_a | rows_b;
            for (int r = 0; r < FRAME_ROWS; r++) begin
              outer[r][first +: 10] = outer[r][first +: 10] ^ fix_a[r];
              outer[r][first + 10 +: 10] = outer[r][first + 10 +: 10] ^ fix_b[r];
            end

            // undo and redecode listed rows in row order
            for (int r = 0; r < FRAME_ROWS; r++) begin
              if (listed[r]) begin
                if (flips_level[r] != 0) begin
                  undo_level = flips_level[r];
                  result = decode_row(level_syndromes(received[r], outer[r], undo_level), 2 * undo_level + 2);
                  // The rerun sees the syndromes of the decode that made the
                  // flips, so it must be ok and find the same roots.
                  if (!result.ok) begin
                    $fatal(1, "undo pass of row %0d at level %0d is not ok", r, undo_level);
                  end
                  rows[r][ROW_DATA_BITS - 1:0] = rows[r][ROW_DATA_BITS - 1:0] ^ result.roots[ROW_DATA_BITS - 1:0];
                  corrected = corrected - int'(result.count);
                  flips_level[r] = 0;
                end

                result = decode_row(level_syndromes(received[r], outer[r], level), 2 * level + 2);
                if (result.ok) begin
                  rows[r][ROW_DATA_BITS - 1:0] = rows[r][ROW_DATA_BITS - 1:0] ^ result.roots[ROW_DATA_BITS - 1:0];
                  flips_level[r] = level;
                  failed[r] = 1'b0;
                  corrected = corrected + int'(result.count);
                  if (level == 2) begin
                    outer[r][39:20] = received[r][79:60] ^ result.terms[39:20];
                    level2_rows = level2_rows + 1;
                  end else begin
                    level3_rows = level3_rows + 1;
                  end
                end else begin
                  failed[r] = 1'b1;
                end
              end
            end

            if (level == last_level) begin
              for (int r = 0; r < FRAME_ROWS; r++) begin
                if (failed[r]) begin
                  uncorrectable = 1'b1;
                  failed_level = level;
                end
              end
            end
          end
        end
      end

      // assemble output beats and status
      for (int r = 0; r < FRAME_ROWS; r++) begin
        for (int w = 0; w < 8; w++) begin
          out[8 * r + w] = rows[r][64 * w +: 64];
        end
      end
      status = '0;
      status[0] = uncorrectable;
      status[3:2] = 2'(failed_level);
      status[14:8] = 7'(level1_failed);
      status[22:16] = 7'(level2_rows);
      status[30:24] = 7'(level3_rows);
      status[47:32] = 16'(corrected);
      status[63:48] = 16'(sequence_number);
      out[512] = status;
      return out;
    endfunction

  endclass

  // Interface for the testbench

  function automatic symbol_t field_multiply(symbol_t a, symbol_t b);
    return codec::field_multiply(a, b);
  endfunction

  function automatic symbol_t field_power(int exponent);
    return codec::field_power(exponent);
  endfunction

  function automatic symbol_t field_inverse(symbol_t a);
    return codec::field_inverse(a);
  endfunction

  function automatic symbol_t field_divide(symbol_t a, symbol_t b);
    return codec::field_divide(a, b);
  endfunction

  function automatic row_bits_t row_of_frame(frame_beats_t beats, int row);
    return codec::row_of_frame(beats, row);
  endfunction

  function automatic syndromes_t syndromes_of_row(row_bits_t row);
    return codec::syndromes_of_row(row);
  endfunction

  function automatic syndromes_t row_syndromes(frame_beats_t beats, int row);
    return codec::row_syndromes(beats, row);
  endfunction

  function automatic void flip_bit(ref frame_beats_t beats, input int row, input int sent_bit);
    codec::flip_bit(beats, row, sent_bit);
  endfunction

  function automatic frame_beats_t encode_frame(frame_data_t data);
    return codec::encode_frame(data);
  endfunction

  function automatic syndromes_t level_syndromes(syndromes_t received, logic [39:0] outer, int level);
    return codec::level_syndromes(received, outer, level);
  endfunction

  function automatic row_result_t decode_row(syndromes_t syndromes, int t);
    return codec::decode_row(syndromes, t);
  endfunction

  function automatic bit rs_decode_column(input column_t column, input logic [63:0] erased, input int two_t,
                                          output column_t fix, output logic [63:0] error_rows);
    return codec::rs_decode_column(column, erased, two_t, fix, error_rows);
  endfunction

  function automatic frame_output_t decode_frame(frame_beats_t beats, int max_level, int sequence_number);
    return codec::decode_frame(beats, max_level, sequence_number);
  endfunction

  function automatic logic [63:0] status_of(frame_output_t out);
    return out[512];
  endfunction

endpackage
