# Grade lockstep

.PHONY: grade-lockstep

# Run the locked bench on the grade and the hit cap side by side
grade-lockstep: eco-source grade-source
	tests/lockstep.sh
