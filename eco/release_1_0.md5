5614c6c87ddfaba34c30d653110d76d7  fde.def
