// Stripe pairing macros

// The ALU results, each multiplier's carry-save sum and its final adder are
// cut points. These assumptions make each cut one function of its inputs in
// both designs, so that the solver never compares two multipliers.
`define CUT_ALU(O, M, pe) \
  if (O.pe.opcode_r2 == M.pe.opcode_r2 && O.pe.a_r2 == M.pe.a_r2 && O.pe.b_r2 == M.pe.b_r2) \
    assume ({O.pe.alu_result, O.pe.alu_overflow, O.pe.alu_negative, O.pe.alu_compare} == \
            {M.pe.alu_result, M.pe.alu_overflow, M.pe.alu_negative, M.pe.alu_compare});

`define CUT_MUL(O, M, pe) \
  if (O.pe.g_mul.u_mul.one_r2 == M.pe.g_mul.u_mul.one_r2 && O.pe.g_mul.u_mul.two_r2 == M.pe.g_mul.u_mul.two_r2 && \
      O.pe.g_mul.u_mul.a_r2 == M.pe.g_mul.u_mul.a_r2 && O.pe.g_mul.u_mul.b_r2 == M.pe.g_mul.u_mul.b_r2) \
    assume (O.pe.g_mul.u_mul.level4 == M.pe.g_mul.u_mul.level4); \
  if (O.pe.g_mul.u_mul.sum_r3 == M.pe.g_mul.u_mul.sum_r3 && O.pe.g_mul.u_mul.carry_r3 == M.pe.g_mul.u_mul.carry_r3) \
    assume (O.pe.g_mul.u_mul.total == M.pe.g_mul.u_mul.total);

`define CUT_STRIPE(O, M) \
  `CUT_ALU(O, M, u_pe0) `CUT_MUL(O, M, u_pe0) \
  `CUT_ALU(O, M, u_pe1) \
  `CUT_ALU(O, M, u_pe2) `CUT_MUL(O, M, u_pe2) \
  `CUT_ALU(O, M, u_pe3) \
  `CUT_ALU(O, M, u_pe4) `CUT_MUL(O, M, u_pe4) \
  `CUT_ALU(O, M, u_pe5) \
  `CUT_ALU(O, M, u_pe6) `CUT_MUL(O, M, u_pe6) \
  `CUT_ALU(O, M, u_pe7)

// Slot words of one context store
`define PAIR_SLOTS(O, M, ctx) \
  assert (O.ctx.g_slot[0].slot_word == M.ctx.g_slot[0].slot_word); \
  assert (O.ctx.g_slot[1].slot_word == M.ctx.g_slot[1].slot_word); \
  assert (O.ctx.g_slot[2].slot_word == M.ctx.g_slot[2].slot_word); \
  assert (O.ctx.g_slot[3].slot_word == M.ctx.g_slot[3].slot_word); \
  assert (O.ctx.g_slot[4].slot_word == M.ctx.g_slot[4].slot_word); \
  assert (O.ctx.g_slot[5].slot_word == M.ctx.g_slot[5].slot_word);

// Pass-through registers of one element
`define PAIR_PASS(O, M, pe) \
  assert (O.pe.pass_data_r2 == M.pe.pass_data_r2); \
  assert (O.pe.pass_cond_r2 == M.pe.pass_cond_r2); \
  assert (O.pe.pass_data_r3 == M.pe.pass_data_r3); \
  assert (O.pe.pass_cond_r3 == M.pe.pass_cond_r3); \
  assert (O.pe.pass_data_r4 == M.pe.pass_data_r4); \
  assert (O.pe.pass_cond_r4 == M.pe.pass_cond_r4); \
  assert (O.pe.data_r5 == M.pe.data_r5); \
  assert (O.pe.cond_r5 == M.pe.cond_r5);

// Row, configuration and slot-write registers of the stripe
`define PAIR_ROW(O, M) \
  assert (O.ctl_enable_q == M.ctl_enable_q); \
  assert (O.ctl_context_q == M.ctl_context_q); \
  assert (O.valid_r1 == M.valid_r1); \
  assert (O.valid_r2 == M.valid_r2); \
  assert (O.valid_r3 == M.valid_r3); \
  assert (O.valid_r4 == M.valid_r4); \
  assert (O.valid_r5 == M.valid_r5); \
  assert (O.last_r1 == M.last_r1); \
  assert (O.last_r2 == M.last_r2); \
  assert (O.last_r3 == M.last_r3); \
  assert (O.last_r4 == M.last_r4); \
  assert (O.last_r5 == M.last_r5); \
  assert (O.data_r1 == M.data_r1); \
  assert (O.cond_r1 == M.cond_r1); \
  assert (O.cfg_target_r1 == M.cfg_target_r1); \
  assert (O.cfg_slot_r1 == M.cfg_slot_r1); \
  assert (O.cfg_pe_r1 == M.cfg_pe_r1); \
  assert (O.cfg_data_r1 == M.cfg_data_r1); \
  assert (O.write_valid_r1 == M.write_valid_r1); \
  assert (O.write_word_r1 == M.write_word_r1);
