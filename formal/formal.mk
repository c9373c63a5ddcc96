# Proof that the SALU regfile's read enable stuck high changes no output of the block

FORMAL_OUT ?= build/formal

.PHONY: mutant-proof mutant-proof-bad

# $(call salu_proof,TASK,PATCH): the SALU with PATCH applied, renamed to mau_salu_mutant,
# against the SALU as it is. patch writes to standard output because it will not write
# through the build folder's link.
salu_proof = patch -s -o - rtl/mau_salu.v tests/cases/formal/$(2) > $(FORMAL_OUT)/salu_$(1)_mutant.v && \
  sed -i 's/^module mau_salu (/module mau_salu_mutant (/' $(FORMAL_OUT)/salu_$(1)_mutant.v && \
  grep -q '^module mau_salu_mutant (' $(FORMAL_OUT)/salu_$(1)_mutant.v && \
  { SALU_MUTANT=$(FORMAL_OUT)/salu_$(1)_mutant.v /usr/bin/time -v sby -f -d $(FORMAL_OUT)/salu_$(1) \
    formal/salu_read_enable.sby $(1) > $(FORMAL_OUT)/salu_$(1).log 2>&1 || true; }

# $(call capture_proof,TASK)
capture_proof = { /usr/bin/time -v sby -f -d $(FORMAL_OUT)/capture_$(1) formal/counter_capture.sby $(1) \
  > $(FORMAL_OUT)/capture_$(1).log 2>&1 || true; }

# $(call formal_verdict,RUN,EXPECTED,PROPERTY): the run's status must be EXPECTED. A failure
# must also name PROPERTY, so that it is a difference at the ports and not a lemma alone.
# A time-out, an error or an undecided induction is neither.
formal_verdict = verdict=$$(cut -d' ' -f1 $(FORMAL_OUT)/$(1)/status 2>/dev/null); \
  grep -h -E 'summary: (engine|successful|  failed)|DONE|Maximum resident|Elapsed \(wall' $(FORMAL_OUT)/$(1).log; \
  if [ "$$verdict" != "$(2)" ]; then echo "FORMAL $(1): $${verdict:-no status}, expected $(2)"; exit 1; fi; \
  if [ -n "$(3)" ] && ! grep -q 'failed assertion .*$(3)' $(FORMAL_OUT)/$(1).log; then \
    echo "FORMAL $(1): failed without $(3)"; exit 1; fi; \
  echo "FORMAL $(1): $(2) as expected"

mutant-proof:
	mkdir -p $(FORMAL_OUT)
	$(call salu_proof,equivalent,read_enable_high.patch)
	$(call formal_verdict,salu_equivalent,PASS,)
	$(call capture_proof,functional)
	$(call formal_verdict,capture_functional,PASS,)

# The SALU with its read enable stuck low must differ at its ports, and the capture check
# must fail once scan_en may rise, since scan shift in RTL reloads the command register
# under a token in flight.
mutant-proof-bad:
	mkdir -p $(FORMAL_OUT)
	$(call salu_proof,stuck_low,read_enable_low.patch)
	$(call formal_verdict,salu_stuck_low,FAIL,agrees)
	$(call capture_proof,scan_shift)
	$(call formal_verdict,capture_scan_shift,FAIL,capture_follows_read)
