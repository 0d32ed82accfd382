f798529de7e1e087354df207714fc458328f249a0565a5e292df2b89adfae426  tklink.def
