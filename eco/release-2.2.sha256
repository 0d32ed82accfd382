02b0b003ecafb208d7b15fc213a77b3c89fa3a0bb8cea3f056ce115b88eb4a25  tklink.def
