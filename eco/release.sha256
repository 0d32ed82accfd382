beb70dc4f416d6800472b852d165e28b5ae2066a32d36471cb2b353340c1c7c2  tklink.def
