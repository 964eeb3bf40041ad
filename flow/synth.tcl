# yosys keeps a wire marked keep but still merges equal registers onto it, so the
# mark is copied to the register that drives it to keep the steering clones apart
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i
