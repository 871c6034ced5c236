# Goals and planted faults of the list_depth ECO, the same in both
# revisions. The plan's section on the ECO derives each bound.

# cells added: twice the plan's estimate of 100, plus the hold cells of the
# stage's repair, of which there were none
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 332
