7bd872415c40d2d7cd01e627442863d0739cbb508361b828b975e277f50f0deb  tklink.def
