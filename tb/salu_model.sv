package salu_model;
  import salu_pkg::*;

  typedef logic [PROGRAM_WORD_BITS-1:0] program_word_t;
  typedef logic [OPERAND_BITS-1:0] operands_t;
  typedef logic [SLOTS*DATA_BITS-1:0] values_t;

  typedef struct {
    values_t value;
    logic commit;
    logic [SLOTS-1:0] cond;
  } outcome_t;

  // program words and operands; a class keeps one copy of each in the compiled bench
  class stimulus;

    // program word fields
    static function automatic slot_t slot_of(program_word_t word, int k);
      return slot_t'(word[SLOT_BITS*k +: SLOT_BITS]);
    endfunction

    static function automatic program_word_t with_slot(program_word_t word, int k, slot_t slot);
      program_word_t result = word;
      result[SLOT_BITS*k +: SLOT_BITS] = slot;
      return result;
    endfunction

    static function automatic logic [15:0] truth_table_of(program_word_t word);
      slot_t first = slot_of(word, 0);
      return first.truth_table;
    endfunction

    static function automatic logic [DATA_BITS-1:0] operand_of(operands_t operands, int k);
      return operands[DATA_BITS*k +: DATA_BITS];
    endfunction

    // slot builders
    static function automatic slot_t make_slot(int array, logic [3:0] cond_op, logic [3:0] true_op, logic [3:0] false_op,
                                        logic [2:0] select_a, logic [2:0] select_b, bit result_new,
                                        logic [63:0] immediate);
      slot_t slot = '0;
      slot.enable = 1'b1;
      slot.array = 5'(array);
      slot.cond_op = cond_op;
      slot.true_op = true_op;
      slot.false_op = false_op;
      slot.select_a = select_a;
      slot.select_b = select_b;
      slot.result_new = result_new;
      slot.immediate = immediate;
      return slot;
    endfunction

    static function automatic program_word_t set_truth_table(program_word_t word, logic [15:0] table_bits);
      slot_t first = slot_of(word, 0);
      first.truth_table = table_bits;
      return with_slot(word, 0, first);
    endfunction

    // reads up to four arrays, from first_array on, without writing
    static function automatic program_word_t read_program(int first_array);
      program_word_t word = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (first_array + k < ARRAYS) begin
          word = with_slot(word, k, make_slot(first_array + k, COND_TRUE, UPDATE_KEEP, UPDATE_KEEP, 3'd0, 3'd0, 1'b0, '0));
        end
      end
      return set_truth_table(word, 16'h0000);
    endfunction

    // sets up to four arrays, from first_array on, to operand k
    static function automatic program_word_t fill_program(int first_array);
      program_word_t word = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (first_array + k < ARRAYS) begin
          word = with_slot(word, k, make_slot(first_array + k, COND_TRUE, UPDATE_SET_A, UPDATE_KEEP, 3'(k), 3'd0, 1'b0, '0));
        end
      end
      return set_truth_table(word, 16'hffff);
    endfunction

    // random program; unused fields carry random bits too
    static function automatic program_word_t random_program(int slots_wanted, int commit_bias);
      program_word_t word;
      int picked [$];
      for (int w = 0; w < PROGRAM_WORD_BITS / 32; w++) begin
        word[32*w +: 32] = $urandom;
      end
      for (int k = 0; k < SLOTS; k++) begin
        slot_t slot = slot_of(word, k);
        int array;
        bit fresh;
        slot.enable = (k < slots_wanted);
        if (slot.enable) begin
          do begin
            array = $urandom_range(ARRAYS - 1);
            fresh = 1;
            foreach (picked[i]) if (picked[i] == array) fresh = 0;
          end while (!fresh);
          picked.push_back(array);
          slot.array = 5'(array);
          slot.cond_op = 4'($urandom_range(15));
          slot.true_op = 4'($urandom_range(15));
          slot.false_op = 4'($urandom_range(15));
          if ($urandom_range(3) == 0) slot.immediate = 64'($urandom_range(255));
        end
        word = with_slot(word, k, slot);
      end

      // mostly committing, sometimes never
      case (commit_bias)
        0: word = set_truth_table(word, 16'h0000);
        1: word = set_truth_table(word, 16'hffff);
        default: if ($urandom_range(3) != 0) word = set_truth_table(word, truth_table_of(word) | 16'hf0f0);
      endcase

      // shuffle the enabled slots over the four positions
      for (int k = SLOTS - 1; k > 0; k--) begin
        int other = $urandom_range(k);
        slot_t first = slot_of(word, k);
        slot_t second = slot_of(word, other);
        logic [15:0] table_bits = truth_table_of(word);
        word = with_slot(word, k, second);
        word = with_slot(word, other, first);
        word = set_truth_table(word, table_bits);
      end
      return word;
    endfunction

    // an operand A that makes the condition on the stored value come out as wanted where it can,
    // usually some distance from the stored value so that updates on A see both orders
    static function automatic logic [63:0] steer(logic [3:0] cond_op, logic [63:0] stored, logic [63:0] b, bit want);
      logic [63:0] step;
      logic [63:0] candidates [7];
      int first;
      step = 64'($urandom_range(65535)) + 64'h1;
      candidates = '{stored + step, stored - step, stored & b, (stored & b) ^ step, stored, stored + 64'h1, stored - 64'h1};
      first = $urandom_range(1);
      for (int n = 0; n < 7; n++) begin
        int pick;
        pick = (n < 2) ? (n + first) % 2 : n;
        if (condition(cond_op, stored, candidates[pick], b) == want) return candidates[pick];
      end
      return {$urandom, $urandom};
    endfunction

    static function automatic operands_t random_operands();
      operands_t operands;
      for (int k = 0; k < OPERANDS; k++) begin
        logic [63:0] value = {$urandom, $urandom};
        case ($urandom_range(3))
          0: value = 64'($urandom_range(7));
          1: value = value >> $urandom_range(63);
          default: ;
        endcase
        operands[DATA_BITS*k +: DATA_BITS] = value;
      end
      return operands;
    endfunction

  endclass

  // refusal rule
  function automatic bit program_refused(program_word_t word);
    bit [31:0] named = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_t slot = stimulus::slot_of(word, k);
      if (!slot.enable) continue;
      if (int'(slot.array) >= ARRAYS) return 1;
      if (named[slot.array]) return 1;
      named[slot.array] = 1;
    end
    return 0;
  endfunction

  // condition and update operations
  function automatic logic condition(logic [3:0] op, logic [63:0] stored, logic [63:0] a, logic [63:0] b);
    case (op)
      COND_TRUE: return 1'b1;
      COND_FALSE: return 1'b0;
      COND_EQ: return stored == a;
      COND_NE: return stored != a;
      COND_LTU: return stored < a;
      COND_GEU: return stored >= a;
      COND_LTS: return $signed(stored) < $signed(a);
      COND_GES: return $signed(stored) >= $signed(a);
      COND_MASK_EQ: return (stored & b) == a;
      COND_IN_RANGE: return (a <= stored) && (stored < b);
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [63:0] update(logic [3:0] op, logic [63:0] stored, logic [63:0] a, logic [63:0] b);
    logic [64:0] wide;
    case (op)
      UPDATE_KEEP: return stored;
      UPDATE_SET_A: return a;
      UPDATE_SET_B: return b;
      UPDATE_ADD: return stored + a;
      UPDATE_SUB: return stored - a;
      UPDATE_AND: return stored & a;
      UPDATE_OR: return stored | a;
      UPDATE_XOR: return stored ^ a;
      UPDATE_MIN: return (stored < a) ? stored : a;
      UPDATE_MAX: return (stored > a) ? stored : a;
      UPDATE_ADD_AB: return a + b;
      UPDATE_CLEAR: return '0;
      UPDATE_ADD_SAT: begin
        wide = {1'b0, stored} + {1'b0, a};
        return wide[64] ? '1 : wide[63:0];
      end
      default: return stored;
    endcase
  endfunction

  function automatic logic [63:0] select_operand(logic [2:0] select, operands_t operands, logic [63:0] immediate);
    if (select >= SELECT_IMMEDIATE) return immediate;
    return stimulus::operand_of(operands, int'(select));
  endfunction

  class salu_reference;
    logic [DATA_BITS-1:0] arrays [ARRAYS][ENTRIES];
    program_word_t programs [PROGRAMS];
    bit program_loaded [PROGRAMS];
    int unsigned count_txn;
    int unsigned count_commit;
    int unsigned count_abort;

    function new();
      clear();
      foreach (program_loaded[p]) program_loaded[p] = 0;
      clear_counters();
    endfunction

    function void clear();
      foreach (arrays[a, i]) arrays[a][i] = '0;
    endfunction

    function void clear_counters();
      count_txn = 0;
      count_commit = 0;
      count_abort = 0;
    endfunction

    // returns 1 when the program is taken
    function bit write_program(int entry, program_word_t word);
      if (program_refused(word)) return 0;
      programs[entry] = word;
      program_loaded[entry] = 1;
      return 1;
    endfunction

    function logic [DATA_BITS-1:0] read_entry(int array, int index);
      return arrays[array][index];
    endfunction

    function void write_entry(int array, int index, logic [DATA_BITS-1:0] value);
      arrays[array][index] = value;
    endfunction

    // one request transaction in grant order
    function outcome_t execute(int index, int entry, operands_t operands, bit count = 1);
      outcome_t outcome;
      program_word_t word = programs[entry];
      logic [DATA_BITS-1:0] fresh [SLOTS];
      logic [3:0] row;
      logic [15:0] table_bits;
      outcome.value = '0;
      outcome.cond = '0;
      for (int k = 0; k < SLOTS; k++) begin
        slot_t slot = stimulus::slot_of(word, k);
        logic [63:0] stored;
        logic [63:0] a;
        logic [63:0] b;
        fresh[k] = '0;
        if (!slot.enable) continue;
        stored = arrays[slot.array][index];
        a = select_operand(slot.select_a, operands, slot.immediate);
        b = select_operand(slot.select_b, operands, slot.immediate);
        outcome.cond[k] = condition(slot.cond_op, stored, a, b);
        fresh[k] = outcome.cond[k] ? update(slot.true_op, stored, a, b) : update(slot.false_op, stored, a, b);
        outcome.value[DATA_BITS*k +: DATA_BITS] = slot.result_new ? fresh[k] : stored;
      end
      row = outcome.cond;
      table_bits = stimulus::truth_table_of(word);
      outcome.commit = table_bits[row];
      if (outcome.commit) begin
        for (int k = 0; k < SLOTS; k++) begin
          slot_t slot = stimulus::slot_of(word, k);
          if (slot.enable) arrays[slot.array][index] = fresh[k];
        end
      end
      if (count) begin
        count_txn++;
        if (outcome.commit) count_commit++;
        else count_abort++;
      end
      return outcome;
    endfunction
  endclass

endpackage
