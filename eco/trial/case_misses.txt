# Aim checks of released cases that fail under the trial rule, as "case: problem". Their records are still
# written and judged by the bench. A row that no longer fails must be removed.

# The first event of each group is closed by a lost boundary, so all its records carry the mismatch flag.
# The check that the third event's threshold alone flips the first record's matched bit can then never hold.
copy_wait: case content misses its aim: AssertionError()
