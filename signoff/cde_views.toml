# views
# The hand-off views committed under views/ (make views-copy) against those
# that make views has just written from the routed layout.
[[rebuilt]]
committed = "views/cde.lef"
built = "build/views/cde.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"
