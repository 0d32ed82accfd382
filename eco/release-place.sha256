90222e2bd3d130bd92d44adc67b0d4ba6643dd823d7d85cd6f26f77bb6026092  3_place.def
