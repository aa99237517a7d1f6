# cls_slice A0: the first layout of the slice, which B0 is held to. Nothing
# of A0 is frozen.
