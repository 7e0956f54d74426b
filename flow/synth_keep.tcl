# Every pad stays, read or not, so that the ring is complete.
setattr -set keep 1 t:sg13g2_IOPad*
