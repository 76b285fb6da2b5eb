# Unit benches of the register ring and the joint estimator for the rules of the RTL of commit e0555f3:
# the release after rst_n waits for the node's answer to the reset report, and end-of-field flags up to two
# cycles apart end one field. They are copies of the two locked benches with those checks changed and a case
# added, run from the repository root as those are. The locked benches keep the earlier rules.

.PHONY: unit-ring-release unit-estimator-spread

unit-ring-release:
	$(call unit_bench,register_ring_release)

unit-estimator-spread:
	$(call estimator_bench,joint_estimator_spread)
