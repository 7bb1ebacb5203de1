# SPARE CELLS
# Each cluster holds a scan flop, two inverters, a buffer, two NAND2, two
# NOR2, an AOI22, an OAI22, an XOR2 and a tie cell of each level: enough for
# a one-bit register with a set and clear decode and an input of a read
# multiplexer. Each entry is ROLE:CELL:ROW:TIE (flow/common/spares.tcl): the
# row of the cluster's two, and the tie cell that takes the gate's inputs.
# The flop and the ties stand in the lower row, the gates in the upper. The
# cells are RVT, the flavour of most flops and of the lowest leakage of the
# flavours that the flow uses.
export SPARE_CLUSTER = flop:SDFHx1:0:lo buf:BUFx2:0:lo inv0:INVx2:0:lo inv1:INVx2:0:lo \
  tielo:TIELOx1:0:- tiehi:TIEHIx1:0:- \
  nand0:NAND2x1:1:lo nand1:NAND2x1:1:lo nor0:NOR2x1:1:hi nor1:NOR2x1:1:hi \
  aoi:AOI22x1:1:lo oai:OAI22x1:1:hi xor:XOR2x1:1:hi
export SPARE_FLAVOUR = R
# Every standard-cell site lies within this distance, along x plus y, of a
# complete cluster.
export SPARE_REACH = 30

# The tile's grid: columns by rows over its core, all on clk.
export SPARE_COLUMNS = 2
export SPARE_ROWS = 5

# The top's grid: a line of clusters in each of the spine's full-width
# bands, SPARE_ROW_FROM_EDGE rows in from the spine's south and north edges.
# The south line has a cluster at the middle of each of SPARE_LINE_CLUSTERS
# equal parts of the core's width, the north line one at each border of the
# parts and at both ends (flow/top/spares.tcl). The SPARE_PCLK_CLUSTERS
# clusters nearest the pclk flops are on pclk.
export SPARE_ROW_FROM_EDGE = 2
export SPARE_LINE_CLUSTERS = 8
export SPARE_PCLK_CLUSTERS = 2

# DECAP
# One fill pass after the last detailed placement before detailed routing
# puts decap cells, largest first, of every flavour into the rows' gaps,
# ahead of the fillers (flow/common/decap.tcl). Decap has no Liberty view,
# so the netlists for equivalence and simulation leave it out with the
# fillers, and power leaves it out.
export DECAP_CELLS = $(foreach size,10 6 4 2 1,$(foreach vt,$(ASAP7_VTS),DECAPx$(size)_ASAP7_75t_$(vt)))
