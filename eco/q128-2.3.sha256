208a75d727bdc2d3de4355a73cfe3f67f451b19db4212ec4298d477630e32fc4  tklink.def
