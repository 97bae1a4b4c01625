# Surviving mutants proved in the open tools, where the equivalence checker gives no verdict

MUTANT_FORMAL = $(BUILD)/mutants/formal
MUTANT_FORMAL_BACK = rtl/top/lane_back.v rtl/top/codeword_buffer.v rtl/top/cw_ram.v rtl/top/deframer.v
MUTANT_FORMAL_RAM = --stubs tests/mutants/buffer_ram_zero.v

.PHONY: mutant-formal mutant-formal-selftest mutant-formal-13 mutant-formal-92 mutant-formal-109 \
	mutant-formal-109-module

# Mutant 13 on the back end alone
mutant-formal-13:
	python3 checks/mutant_formal.py --name 13 --top lane_back --patch tests/mutants/mutant13.patch \
	  $(MUTANT_FORMAL_RAM) --out $(MUTANT_FORMAL)/13 $(MUTANT_FORMAL_BACK)

# Mutant 92 on the search fed as the solver feeds it, through the flags that the tile reads
mutant-formal-92:
	python3 checks/mutant_formal.py --name 92 --top root_search --patch tests/mutants/mutant92.patch \
	  --front tests/mutants/solver_hold.v:solver_hold --stubs tests/mutants/search_boxes.v \
	  --compare result_valid --compare "result_valid & result_early" --out $(MUTANT_FORMAL)/92 rtl/tile/root_search.v

# Mutant 109 on the lock driving the back end; the back end alone shows it
mutant-formal-109:
	python3 checks/mutant_formal.py --name 109 --top lane_lock_back --patch tests/mutants/mutant109.patch \
	  $(MUTANT_FORMAL_RAM) --out $(MUTANT_FORMAL)/109 tests/mutants/lane_lock_back.v rtl/top/lane_lock.v \
	  $(MUTANT_FORMAL_BACK)

mutant-formal-109-module:
	python3 checks/mutant_formal.py --name 109-module --top lane_back --patch tests/mutants/mutant109.patch \
	  $(MUTANT_FORMAL_RAM) --expect differs --out $(MUTANT_FORMAL)/109-module $(MUTANT_FORMAL_BACK)

mutant-formal:
	@status=0; for proof in 13 92 109 109-module; do \
	  $(MAKE) --no-print-directory mutant-formal-$$proof || status=1; done; exit $$status

# A change that the top bench catches must show as a difference
mutant-formal-selftest:
	python3 checks/mutant_formal.py --name selftest --top codeword_buffer --patch tests/mutants/mutant0.patch \
	  --expect differs --out $(MUTANT_FORMAL)/selftest rtl/top/codeword_buffer.v
