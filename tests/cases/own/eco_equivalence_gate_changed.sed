# One gate of the production slice changed in function
# Turns the AND gate _24264_ of the walkers' leaf address logic into an OR gate, whose pins match, so that the
# production slice no longer equals the test-chip slice.
s/^\( *\)AND2x2_ASAP7_75t_R _24264_ (/\1OR2x2_ASAP7_75t_R _24264_ (/
