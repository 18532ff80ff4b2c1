# A two-level form with its last step's inputs swapped: or3's nand2b reads
# the NOR output on A_N and C on B, so it computes !(A | B) | !C instead of
# A | B | C. tests/check_cell_rebuild.py must fail on it.
s/^\( *or3 *{ return {{nor2 {A A B B}} {nand2b {\)B n0 A_N C/\1A_N n0 B C/
