# Goals of the metal-only ECO credit_err, the same in both revisions. The
# plan's section "Release 1.4: metal-only ECO credit_err on the spares" sets
# them: spare cells alone serve the change, so no cell is added, removed,
# resized or moved, and about 18 to 21 touched nets and a few neighbours
# that the router moves stay under 30.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
