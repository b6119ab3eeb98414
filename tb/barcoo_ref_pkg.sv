// Barcoo-RSD testbench references

package barcoo_ref_pkg;

  localparam int CODE_LENGTH = 255;
  localparam int MESSAGE_LENGTH = 239;
  localparam int PARITY_LENGTH = 16;
  localparam int BEATS = 64;

  // Engine count of the build under test, 0 when the define is missing
`ifdef BARCOO_NUM_ENGINES
  localparam int ENGINES = `BARCOO_NUM_ENGINES;
`else
  localparam int ENGINES = 0;
`endif

  // Minimum start spacing and latency of that build
  localparam int SPACING_CYCLES = (ENGINES == 1) ? 128 : 64;
  localparam int LATENCY_CYCLES = (ENGINES == 1) ? 280 : 224;

  // Candidate store offsets: step s is written at FIRST_WRITE_AT plus s steps,
  // the winner is read at STORE_READ_AT
  localparam int STEP_CYCLES = (ENGINES == 1) ? 16 : 8;
  localparam int FIRST_WRITE_AT = 83;
  localparam int STORE_READ_AT = (ENGINES == 1) ? 272 : 216;

  // Field tables, filled by gf_init
  int exp_table [0:509];
  int log_table [0:255];
  int generator [0:PARITY_LENGTH];

  // One codeword as the bench sends it, with the symbol before error injection
  class codeword;
    int hard [0:255];
    int rel [0:255];
    int weakest [0:255];
    int original [0:254];
    bit has_original;
    int errors;
    bit has_vector;
    bit vector_protocol;
    int vector_status;
    bit [31:0] vector_data [0:63];

    function new();
      for (int p = 0; p < 256; p++) begin
        hard[p] = 0;
        rel[p] = 0;
        weakest[p] = 0;
      end
      for (int p = 0; p < CODE_LENGTH; p++)
        original[p] = 0;
      has_original = 0;
      errors = 0;
      has_vector = 0;
      vector_protocol = 0;
      vector_status = 0;
      for (int b = 0; b < 64; b++)
        vector_data[b] = '0;
    endfunction
  endclass

  // Data and status of one output codeword
  class decode_result;
    int data [0:255];
    bit fail;
    int corrections;
    int winner;
    bit certain;

    function new();
      for (int p = 0; p < 256; p++)
        data[p] = 0;
      fail = 0;
      corrections = 0;
      winner = 0;
      certain = 0;
    endfunction
  endclass

  // Field arithmetic, encoder and decoders as static methods, which the
  // simulator compiles once instead of at every call
  class reference;

    static function void gf_init();
      int value;
      value = 1;
      for (int i = 0; i < 255; i++) begin
        exp_table[i] = value;
        exp_table[i + 255] = value;
        log_table[value] = i;
        value = value << 1;
        if ((value & 'h100) != 0)
          value = value ^ 'h11d;
      end
      log_table[0] = 0;

      // Build the generator as the product of (x + alpha^i), highest power first
      for (int n = 0; n <= PARITY_LENGTH; n++)
        generator[n] = 0;
      generator[0] = 1;
      for (int i = 0; i < PARITY_LENGTH; i++) begin
        for (int n = i + 1; n >= 1; n--)
          generator[n] = generator[n] ^ gf_mul(generator[n - 1], alpha_pow(i));
      end
    endfunction

    static function int gf_mul(int a, int b);
      if (a == 0 || b == 0)
        return 0;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function int alpha_pow(int exponent);
      int reduced;
      reduced = exponent % 255;
      if (reduced < 0)
        reduced = reduced + 255;
      return exp_table[reduced];
    endfunction

    static function int gf_div(int a, int b);
      if (a == 0 || b == 0)
        return 0;
      return exp_table[log_table[a] + 255 - log_table[b]];
    endfunction

    // Systematic encoder: message in positions 0 to 238, parity in 239 to 254
    static function void encode(codeword word);
      int remainder [0:PARITY_LENGTH - 1];
      int feedback;
      for (int n = 0; n < PARITY_LENGTH; n++)
        remainder[n] = 0;
      for (int p = 0; p < MESSAGE_LENGTH; p++) begin
        feedback = word.original[p] ^ remainder[0];
        for (int n = 0; n < PARITY_LENGTH - 1; n++)
          remainder[n] = remainder[n + 1] ^ gf_mul(feedback, generator[n + 1]);
        remainder[PARITY_LENGTH - 1] = gf_mul(feedback, generator[PARITY_LENGTH]);
      end
      for (int n = 0; n < PARITY_LENGTH; n++)
        word.original[MESSAGE_LENGTH + n] = remainder[n];
      word.has_original = 1;
    endfunction

    // Direct syndromes over positions 0 to 254
    static function bit is_codeword(int data [0:255]);
      int total;
      for (int j = 0; j < PARITY_LENGTH; j++) begin
        total = 0;
        for (int p = 0; p < CODE_LENGTH; p++)
          if (data[p] != 0)
            total = total ^ exp_table[(log_table[data[p]] + j * (254 - p)) % 255];
        if (total != 0)
          return 0;
      end
      return 1;
    endfunction

    // Three least reliable positions, ties to the lower position
    static function void weakest_three(codeword word, output int positions [0:2]);
      int rank [0:2];
      for (int k = 0; k < 3; k++) begin
        positions[k] = -1;
        rank[k] = 1 << 30;
      end
      for (int p = 0; p < CODE_LENGTH; p++) begin
        if (word.rel[p] < rank[0]) begin
          rank[2] = rank[1];
          positions[2] = positions[1];
          rank[1] = rank[0];
          positions[1] = positions[0];
          rank[0] = word.rel[p];
          positions[0] = p;
        end else if (word.rel[p] < rank[1]) begin
          rank[2] = rank[1];
          positions[2] = positions[1];
          rank[1] = word.rel[p];
          positions[1] = p;
        end else if (word.rel[p] < rank[2]) begin
          rank[2] = word.rel[p];
          positions[2] = p;
        end
      end
    endfunction

    // Behavioural decoder written from the decoding arithmetic of the specification
    static function decode_result decode(codeword word, bit bypass, bit hard_only,
                                         bit protocol_error);
      decode_result result;
      int syndrome [0:15];
      int tracked [0:2];
      int pattern [0:2];
      int syndrome_delta [0:2][0:15];
      int vector_syndrome [0:15];
      int delta [0:25];
      int theta [0:24];
      int next_delta [0:24];
      int discrepancy;
      int gamma;
      int k;
      int locator [0:7][0:8];
      int evaluator [0:7][0:7];
      int length [0:7];
      int degree [0:7];
      int roots [0:7];
      bit is_root [0:7][0:254];
      bit changed [0:254];
      int metric [0:7];
      int changes [0:7];
      bit success [0:7];
      int vectors;
      int best;
      int value;
      int odd;
      int beat_symbols;

      result = new();
      for (int p = 0; p < CODE_LENGTH; p++)
        result.data[p] = word.hard[p];
      result.data[255] = 0;
      if (protocol_error) begin
        result.fail = 1;
        return result;
      end
      if (bypass)
        return result;

      // Accumulate syndromes by Horner's rule, four symbols a beat, three on the last
      for (int j = 0; j < 16; j++)
        syndrome[j] = 0;
      for (int b = 0; b < BEATS; b++) begin
        beat_symbols = (b == BEATS - 1) ? 3 : 4;
        for (int j = 0; j < 16; j++) begin
          value = gf_mul(syndrome[j], alpha_pow(beat_symbols * j));
          for (int lane = 0; lane < beat_symbols; lane++)
            value = value ^ gf_mul(word.hard[4 * b + lane], alpha_pow((beat_symbols - 1 - lane) * j));
          syndrome[j] = value;
        end
      end

      // Track the least reliable symbols and build their deltas
      weakest_three(word, tracked);
      for (int entry = 0; entry < 3; entry++) begin
        pattern[entry] = 1 << word.weakest[tracked[entry]];
        for (int j = 0; j < 16; j++)
          syndrome_delta[entry][j] = gf_mul(pattern[entry], alpha_pow(j * (254 - tracked[entry])));
      end

      vectors = hard_only ? 1 : 8;
      for (int v = 0; v < vectors; v++) begin
        for (int j = 0; j < 16; j++) begin
          vector_syndrome[j] = syndrome[j];
          for (int entry = 0; entry < 3; entry++)
            if (v[entry])
              vector_syndrome[j] = vector_syndrome[j] ^ syndrome_delta[entry][j];
        end

        // Run RiBM for sixteen iterations
        for (int i = 0; i < 26; i++)
          delta[i] = 0;
        for (int i = 0; i < 25; i++)
          theta[i] = 0;
        for (int i = 0; i < 16; i++) begin
          delta[i] = vector_syndrome[i];
          theta[i] = vector_syndrome[i];
        end
        delta[24] = 1;
        theta[24] = 1;
        k = 0;
        gamma = 1;
        for (int r = 0; r < 16; r++) begin
          discrepancy = delta[0];
          for (int i = 0; i < 25; i++)
            next_delta[i] = gf_mul(gamma, delta[i + 1]) ^ gf_mul(discrepancy, theta[i]);
          if (discrepancy != 0 && k >= 0) begin
            for (int i = 0; i < 25; i++)
              theta[i] = delta[i + 1];
            gamma = discrepancy;
            k = -k - 1;
          end else begin
            k = k + 1;
          end
          for (int i = 0; i < 25; i++)
            delta[i] = next_delta[i];
        end
        for (int n = 0; n <= 8; n++)
          locator[v][n] = delta[8 + n];
        for (int n = 0; n < 8; n++)
          evaluator[v][n] = delta[n];
        length[v] = (16 - k) / 2;

        // Count roots over positions 0 to 254
        degree[v] = 0;
        for (int n = 0; n <= 8; n++)
          if (locator[v][n] != 0)
            degree[v] = n;
        roots[v] = 0;
        for (int p = 0; p < CODE_LENGTH; p++) begin
            value = 0;
          for (int n = 0; n <= 8; n++)
            value = value ^ gf_mul(locator[v][n], alpha_pow(n * (p + 1)));
          is_root[v][p] = (value == 0);
          if (value == 0)
            roots[v] = roots[v] + 1;
        end
        success[v] = (roots[v] == degree[v]) && (degree[v] == length[v]);

        // Sum reliabilities over flipped and located positions
        for (int p = 0; p < CODE_LENGTH; p++)
          changed[p] = is_root[v][p];
        for (int entry = 0; entry < 3; entry++)
          if (v[entry])
            changed[tracked[entry]] = 1;
        metric[v] = 0;
        changes[v] = 0;
        for (int p = 0; p < CODE_LENGTH; p++)
          if (changed[p]) begin
            metric[v] = metric[v] + word.rel[p];
            changes[v] = changes[v] + 1;
          end
      end

      // Pick the winner
      best = -1;
      for (int v = 0; v < vectors; v++)
        if (success[v] && (best < 0 || metric[v] < metric[best]))
          best = v;
      if (best < 0) begin
        result.fail = 1;
        return result;
      end
      result.winner = best;
      result.corrections = changes[best];

      // Apply flips, then Forney values at the roots
      for (int entry = 0; entry < 3; entry++)
        if (best[entry])
          result.data[tracked[entry]] = result.data[tracked[entry]] ^ pattern[entry];
      for (int p = 0; p < CODE_LENGTH; p++)
        if (is_root[best][p]) begin
          value = 0;
          for (int n = 0; n < 8; n++)
            value = value ^ gf_mul(evaluator[best][n], alpha_pow((n + 16) * (p + 1)));
          odd = 0;
          for (int n = 1; n <= 8; n = n + 2)
            odd = odd ^ gf_mul(locator[best][n], alpha_pow(n * (p + 1)));
          result.data[p] = result.data[p] ^ gf_div(value, odd);
        end
      return result;
    endfunction

    // Outcome predicted from the codeword before error injection. It is certain
    // only where no other codeword can beat the original on metric.
    static function decode_result predict(codeword word, bit bypass, bit hard_only,
                                          bit protocol_error);
      decode_result result;
      int tracked [0:2];
      int flipped [0:254];
      bit is_error [0:254];
      int residual;
      int metric;
      int changes;
      int best_metric;
      int error_count;
      int sorted [$];
      int bound;
      int vectors;

      result = new();
      for (int p = 0; p < CODE_LENGTH; p++)
        result.data[p] = word.hard[p];
      result.data[255] = 0;
      result.certain = 1;
      if (protocol_error) begin
        result.fail = 1;
        return result;
      end
      if (bypass)
        return result;

      error_count = 0;
      for (int p = 0; p < CODE_LENGTH; p++) begin
        is_error[p] = (word.hard[p] != word.original[p]);
        if (is_error[p])
          error_count = error_count + 1;
      end
      weakest_three(word, tracked);

      // Find the cheapest test vector that leaves at most eight errors
      vectors = hard_only ? 1 : 8;
      result.winner = -1;
      best_metric = 0;
      for (int v = 0; v < vectors; v++) begin
        for (int p = 0; p < CODE_LENGTH; p++)
          flipped[p] = word.hard[p];
        for (int entry = 0; entry < 3; entry++)
          if (v[entry])
            flipped[tracked[entry]] = flipped[tracked[entry]] ^ (1 << word.weakest[tracked[entry]]);
        residual = 0;
        metric = 0;
        changes = 0;
        for (int p = 0; p < CODE_LENGTH; p++) begin
          if (flipped[p] != word.original[p])
            residual = residual + 1;
          if (is_error[p] || (v[0] && p == tracked[0]) || (v[1] && p == tracked[1])
              || (v[2] && p == tracked[2])) begin
            metric = metric + word.rel[p];
            changes = changes + 1;
          end
        end
        if (residual <= 8 && (result.winner < 0 || metric < best_metric)) begin
          result.winner = v;
          best_metric = metric;
          result.corrections = changes;
        end
      end

      if (result.winner < 0) begin
        result.winner = 0;
        result.fail = 1;
        result.certain = 0;
        return result;
      end
      for (int p = 0; p < CODE_LENGTH; p++)
        result.data[p] = word.original[p];

      // Another codeword differs from the received word in at least 17 - errors
      // correct positions, which bounds its metric from below.
      if (!hard_only) begin
        for (int p = 0; p < CODE_LENGTH; p++)
          if (!is_error[p])
            sorted.push_back(word.rel[p]);
        sorted.sort();
        bound = 0;
        for (int n = 0; n < 17 - error_count && n < sorted.size(); n++)
          bound = bound + sorted[n];
        result.certain = (best_metric < bound);
      end
      return result;
    endfunction

  endclass

endpackage
