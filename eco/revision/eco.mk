# REVISION register: a metal-only change in the spare cells of release 1.3
ECO_KIND := metal
ECO_FINGERPRINT := eco/revision/base_1.3.fingerprint
ECO_CHECKS := check-revision-ties
