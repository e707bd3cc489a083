# One wire segment of a net moves to another layer
s/NEW M5 ( 275100 124000 )/NEW M6 ( 275100 124000 )/
