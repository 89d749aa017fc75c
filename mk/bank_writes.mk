# BANK WRITE TEST
# White-box test of the data banks' write sources on the RTL. It builds and runs in its own folder under build/.
BANK_WRITE_WORK ?= $(CURDIR)/build/bank_writes

.PHONY: bank-write-test bank-write-test-mutant

bank-write-test:
	python3 tests/bank_writes/run_bank_writes.py --work $(BANK_WRITE_WORK)

# The same run on a copy of the RTL with one surviving sign-off mutant applied (MUTANT=29 or
# MUTANT=105). It passes when that mutant's check fails the run, so the mutant is caught.
bank-write-test-mutant:
	@test -n "$(MUTANT)" || { echo "FAIL: set MUTANT=29 or MUTANT=105"; exit 1; }
	python3 tests/bank_writes/run_bank_writes.py --work $(BANK_WRITE_WORK) --mutant $(MUTANT)
