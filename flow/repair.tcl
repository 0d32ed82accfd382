# Setup repair before detailed placement

# The placer's repair leaves some nets that cross the die unbuffered, such as the settings that reach all
# eight lanes around the keep-out, so setup is repaired here against ideal clocks. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
