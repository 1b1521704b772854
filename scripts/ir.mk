# Static IR drop at the supply connection of the top level
